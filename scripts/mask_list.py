#!/usr/bin/env python3
"""GDS layers whose shapes differ between a base layout and its metal-only ECO."""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

THREADS = 4
# On release 1.3's GDS, 20 um tiles took 65 s against 78 s for 10 um and
# 95 s for 40 um.
TILE_UM = 20.0
PURPOSES = ("drawing", "pin", "label", "net", "blockage")


class MaskListError(Exception):
    pass


def kit_layer_names(platform):
    """(name, purpose) of every layer/datatype pair that the kit's KLayout files name."""
    folder = Path(platform) / "KLayout"
    technology_file = folder / "asap7.lyt"
    try:
        technology = ElementTree.parse(technology_file).getroot()
        properties_file = folder / technology.findtext("layer-properties_file", "").strip()
        properties = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskListError(f"cannot read the kit's layer map: {error}")

    # Layer table of the layer properties, such as "19 / 251 M1 pin"
    names = {}
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if not source:
            continue
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").split()
        if not words:
            continue
        if len(words) == 2 and words[1].lower() in PURPOSES:
            name, purpose = words[0], words[1].lower()
        else:
            name, purpose = " ".join(words), "drawing"
        names[(int(source.group(1)), int(source.group(2)))] = (name, purpose)

    # The DEF reader's map adds the pairs that only the routed block draws
    # (the die area, say), written as "M1.PIN : 19/251".
    lefdef_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef_map):
        base, _, suffix = name.strip().partition(".")
        names.setdefault((int(layer), int(datatype)), (base, suffix.lower() or "drawing"))

    if not names:
        raise MaskListError(f"no layers named in {technology_file} or {properties_file}")
    return names


def read_layout(path, top_name):
    if not Path(path).is_file():
        raise MaskListError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise MaskListError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise MaskListError(f"{path} has no cell {top_name}")
    return layout, top


def placements(layout, top):
    """How many times each cell is placed under the top, arrays counted out."""
    count = Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        parent = count[cell_index]
        if parent == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            count[instance.cell_index] += parent * instance.cell_inst.size()
    return count


def flat_counts(layout, top):
    """Shapes and texts of every layer/datatype pair, as the flattened top holds them."""
    count = placements(layout, top)
    shapes = Counter()
    texts = Counter()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        pair = (info.layer, info.datatype)
        for cell_index, times in count.items():
            cell_shapes = layout.cell(cell_index).shapes(layer_index)
            if cell_shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes[pair] += times * (cell_shapes.size() - cell_texts)
            texts[pair] += times * cell_texts
    return shapes, texts


def layer_index(layout, pair):
    found = layout.find_layer(*pair)
    return found if found is not None else layout.layer(*pair)


def xor_regions(before, after, pairs):
    """XOR of the merged flat geometry of each pair, in tiles on THREADS threads."""
    (before_layout, before_top), (after_layout, after_top) = before, after
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = before_layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    results = []
    statements = []
    for number, pair in enumerate(pairs):
        processor.input(f"a{number}", before_top.begin_shapes_rec(layer_index(before_layout, pair)))
        processor.input(f"b{number}", after_top.begin_shapes_rec(layer_index(after_layout, pair)))
        results.append(db.Region())
        processor.output(f"x{number}", results[-1])
        statements.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue(";".join(statements))
    processor.execute("mask list")

    # Tiles cut the XOR at their edges, so the pieces are joined again
    return [region.merged() for region in results]


def flat_texts(layout, top, pair):
    found = layout.find_layer(*pair)
    if found is None:
        return Counter()
    texts = db.Texts(top.begin_shapes_rec(found))
    return Counter((text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot, text.trans.is_mirror())
                   for text in texts.each())


def display_name(row):
    pair = f"{row['layer']}/{row['datatype']}"
    if not row["name"]:
        return pair
    name = row["name"] if row["purpose"] == "drawing" else f"{row['name']} {row['purpose']}"
    return f"{name} ({pair})"


def allowed_pairs(allow, names):
    """Pairs that the --allow list covers: a name takes every purpose of that layer."""
    covered = set()
    for token in filter(None, (word.strip() for word in allow.split(","))):
        pair = re.fullmatch(r"(\d+)/(\d+)", token)
        if pair:
            covered.add((int(pair.group(1)), int(pair.group(2))))
            continue
        matches = {key for key, (name, _) in names.items() if name.lower() == token.lower()}
        if not matches:
            raise MaskListError(f"--allow names {token}, which the kit's layer map does not")
        covered |= matches
    return covered


def table(rows):
    headings = ("Layer", "Name", "Purpose", "Shapes before", "Shapes after", "Labels before", "Labels after",
                "Changed", "XOR area (um^2)", "XOR polygons")
    cells = [headings]
    for row in rows:
        cells.append((f"{row['layer']}/{row['datatype']}", row["name"] or "(none)", row["purpose"],
                      str(row["shapes_before"]), str(row["shapes_after"]), str(row["texts_before"]),
                      str(row["texts_after"]), row["changed"], f"{row['xor_area']:.6f}", str(row["xor_polygons"])))
    widths = [max(len(line[column]) for line in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for line in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def write_report(path, arguments, rows, changed, labels_only, seconds):
    lines = [
        ".. written by scripts/mask_list.py",
        "",
        "Mask list",
        "=========",
        "",
        f"Cell ``{arguments.top}`` of ``{arguments.after}`` against ``{arguments.before}``, flattened and",
        "compared layer by layer. A layer has changed when the XOR of its merged shapes in the two",
        "files holds any area. Labels are compared apart from the shapes, by string, position and",
        "orientation.",
        "",
        f"Changed layers ({len(changed)} of {len(rows)}): {', '.join(changed) or 'none'}.",
        f"Layers whose labels alone changed: {', '.join(labels_only) or 'none'}.",
        f"The comparison took {seconds:.0f} s on {THREADS} threads.",
        "",
        *table(rows),
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the base layout")
    parser.add_argument("--after", required=True, help="GDS of the ECO")
    parser.add_argument("--top", default="dsfec")
    parser.add_argument("--platform", required=True, help="asap7 platform folder, whose KLayout files name the layers")
    parser.add_argument("--allow", help="comma list of layer names or layer/datatype pairs that may change")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    arguments = parser.parse_args()
    Path(arguments.out).unlink(missing_ok=True)
    start = time.monotonic()

    try:
        names = kit_layer_names(arguments.platform)
        before = read_layout(arguments.before, arguments.top)
        after = read_layout(arguments.after, arguments.top)
        if before[0].dbu != after[0].dbu:
            raise MaskListError(f"database units differ: {before[0].dbu} and {after[0].dbu} um")
        shapes_before, texts_before = flat_counts(*before)
        shapes_after, texts_after = flat_counts(*after)
        present = {pair for counts in (shapes_before, texts_before, shapes_after, texts_after)
                   for pair, number in counts.items() if number}
        pairs = sorted(present)
        allowed = allowed_pairs(arguments.allow, names) if arguments.allow is not None else None
        xors = xor_regions(before, after, pairs)

        rows = []
        for pair, xor in zip(pairs, xors):
            name, purpose = names.get(pair, ("", ""))
            labels_differ = False
            if texts_before[pair] or texts_after[pair]:
                labels_differ = flat_texts(*before, pair) != flat_texts(*after, pair)
            geometry_differs = not xor.is_empty()
            rows.append({
                "layer": pair[0], "datatype": pair[1], "name": name, "purpose": purpose,
                "shapes_before": shapes_before[pair], "shapes_after": shapes_after[pair],
                "texts_before": texts_before[pair], "texts_after": texts_after[pair],
                "changed": "yes" if geometry_differs else "labels only" if labels_differ else "no",
                "xor_area": xor.area() * before[0].dbu ** 2, "xor_polygons": xor.count(),
            })
    except (MaskListError, RuntimeError) as error:
        print(f"mask list: {error}")
        return 1
    seconds = time.monotonic() - start

    changed = [display_name(row) for row in rows if row["changed"] == "yes"]
    labels_only = [display_name(row) for row in rows if row["changed"] == "labels only"]
    write_report(arguments.out, arguments, rows, changed, labels_only, seconds)
    print(f"mask list: {len(rows)} layers compared in {seconds:.0f} s on {THREADS} threads, table in {arguments.out}")
    print(f"mask list: {len(changed)} of {len(rows)} layers changed: {', '.join(changed) or 'none'}")
    if labels_only:
        print(f"mask list: labels alone changed on {', '.join(labels_only)}")

    status = 0
    unnamed = [f"{row['layer']}/{row['datatype']}" for row in rows if not row["name"]]
    if unnamed:
        print(f"mask list: the kit's layer map does not name {', '.join(unnamed)}")
        status = 1
    if allowed is not None:
        outside = [display_name(row) for row in rows
                   if row["changed"] != "no" and (row["layer"], row["datatype"]) not in allowed]
        if outside:
            print(f"mask list: changed outside the allowed layers: {', '.join(outside)}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
