#!/usr/bin/env python3
"""Static IR drop report and pictures from the grid analysis of the routed block."""

import argparse
import hashlib
import json
import re
import struct
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

GENERATOR = "scripts/ir_report.py"
RAILS = ("VDD", "VSS")
# Fillers and taps, by the names that the placement steps give them
QUIET_CELLS = ("FILLER_", "TAP_", "PHY_EDGE_")
CORNER_NAMES = {"slow": "SS", "typical": "TT"}
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
CASE_LINE = re.compile(r"ir: case (\S+) net (VDD|VSS) corner (\w+) pitch (\S+) phase (\S+) load (\w+) "
                       r"macros ([0-9.]+) mW sources (\d+) pins (\d+)")
MACRO_LINE = re.compile(r"ir: macro (\S+) typical library ([0-9.]+) mW load ([0-9.]+) mW")
# Pictures: squares of two rows, drawn SCALE pixels wide, and the colours
# of the scale from no drop to the rail's worst
BIN_MICRONS = 0.54
SCALE = 3
SCALE_COLOURS = ((0.05, 0.05, 0.35), (0.0, 0.45, 0.85), (0.0, 0.75, 0.55),
                 (0.95, 0.85, 0.1), (0.85, 0.1, 0.05))
# Chunks that the pictures keep. The others, dates among them, would make
# two builds of one layout differ.
PNG_KEPT = (b"IHDR", b"PLTE", b"tRNS", b"cHRM", b"gAMA", b"sRGB", b"bKGD", b"IDAT", b"IEND")


class ReportError(Exception):
    pass


def read_log(path):
    """Corners, cases and macro loads that the analysis script reported."""
    if not path.is_file():
        raise ReportError(f"no log of the analysis at {path}")
    text = path.read_text(errors="replace")
    if not re.search(r"^ir: done$", text, re.M):
        raise ReportError(f"{path}: the analysis did not finish")

    supplies = {corner: float(volts) for corner, volts in re.findall(r"^ir: corner (\w+) \(\w+\) at ([0-9.]+) V$", text, re.M)}
    cases = {}
    library = {}
    for line in re.findall(r"^ir: (?:case|macro) .*$", text, re.M):
        match = CASE_LINE.fullmatch(line)
        if match:
            name, rail, corner, pitch, phase, load, macros_mw, sources, pins = match.groups()
            cases[name] = {"rail": rail, "corner": corner, "pitch": pitch, "phase": phase, "load": load,
                           "macros_mw": float(macros_mw), "sources": int(sources), "pins": int(pins)}
            continue
        match = MACRO_LINE.fullmatch(line)
        if not match:
            raise ReportError(f"{path}: unparsed line: {line}")
        library[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    macros = re.search(r"^ir: (\d+) (\S+) macros at ([0-9.]+) mW$", text, re.M)
    if not macros:
        raise ReportError(f"{path}: no line on the macros' power")
    # A layout without a workload gives its cells a fixed power, and a trial
    # may change layer resistances.
    cells = re.search(r"^ir: (\d+) cells at ([0-9.]+) mW in all$", text, re.M)
    settings = re.search(r"^ir: layer resistances from (\S+)$", text, re.M)
    return (supplies, cases, library, (int(macros.group(1)), macros.group(2), float(macros.group(3))),
            (int(cells.group(1)), float(cells.group(2))) if cells else None, settings.group(1) if settings else None)


VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_drops(path, rail, supply, columns=(5,)):
    """Drop of every instance pin on the rail, with any other numeric columns asked for."""
    if not path.is_file():
        raise ReportError(f"no voltage file at {path}")
    with path.open() as handle:
        header = handle.readline().strip().split(",")
    if header != VOLTAGE_HEADER:
        raise ReportError(f"{path}: unexpected header {header}")
    try:
        values = numpy.loadtxt(path, delimiter=",", skiprows=1, usecols=columns, ndmin=2, comments=None)
    except ValueError as error:
        raise ReportError(f"{path}: unparsed row ({error})")
    if not len(values):
        raise ReportError(f"{path}: no pins")
    drops = supply - values[:, -1] if rail == "VDD" else values[:, -1]
    return drops, values


def read_voltages(path, rail, supply):
    """Drop, place and name of every instance pin on the rail, and which pin is worst."""
    drops, values = read_drops(path, rail, supply, (3, 4, 5))
    names, layers = [], []
    with path.open() as handle:
        handle.readline()
        for line in handle:
            fields = line.split(",")
            names.append(fields[0].replace("\\", ""))
            layers.append(fields[2])
    if len(names) != len(drops):
        raise ReportError(f"{path}: {len(names)} names for {len(drops)} pins")
    return {"names": names, "layers": layers, "x": values[:, 0], "y": values[:, 1], "drop": drops,
            "worst": int(numpy.argmax(drops))}


def read_sources(path):
    """Feed points of a case, as (x, y) in um."""
    if not path.is_file():
        raise ReportError(f"no source file at {path}")
    points = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = [field.strip() for field in line.split(",")]
        try:
            points.append((float(fields[0]), float(fields[1])))
        except (IndexError, ValueError):
            raise ReportError(f"{path}:{number}: unparsed source line: {line}")
    return points


def read_power(path):
    if not path.is_file():
        raise ReportError(f"no power report at {path}")
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in POWER_GROUPS + ("Total",):
            groups[fields[0]] = [float(value) for value in fields[1:5]]
    missing = [group for group in POWER_GROUPS + ("Total",) if group not in groups]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    return groups


def read_annotation(path):
    if not path.is_file():
        raise ReportError(f"no activity annotation report at {path}")
    counts = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    if "unannotated" not in counts or len(counts) < 2:
        raise ReportError(f"{path}: unparsed annotation report")
    total = sum(counts.values())
    return 100.0 * (total - counts["unannotated"]) / total, total


def colour(value):
    """Colour of a share from 0 to 1 of the scale, as RGB bytes."""
    value = min(max(value, 0.0), 1.0) * (len(SCALE_COLOURS) - 1)
    index = min(int(value), len(SCALE_COLOURS) - 2)
    part = value - index
    low, high = SCALE_COLOURS[index], SCALE_COLOURS[index + 1]
    return tuple(int(255 * (a + (b - a) * part)) for a, b in zip(low, high))


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + png_chunk(b"IDAT", zlib.compress(rows, 6)) + png_chunk(b"IEND", b""))


def sign_png(path, text):
    """Drop the chunks that carry dates and put the generator in a text chunk after the header."""
    data = path.read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ReportError(f"{path} is not a PNG file")
    chunks = []
    offset = 8
    while offset < len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        chunks.append((kind, data[offset + 8:offset + 8 + length]))
        offset += 12 + length
    if not chunks or chunks[0][0] != b"IHDR" or chunks[-1][0] != b"IEND":
        raise ReportError(f"{path}: unreadable PNG chunks")
    kept = [png_chunk(kind, body) for kind, body in chunks if kind in PNG_KEPT]
    software = png_chunk(b"tEXt", b"Software\x00" + text.encode("latin-1"))
    path.write_bytes(data[:8] + kept[0] + software + b"".join(kept[1:]))


def draw_map(path, rail, voltages, geometry, sources, title):
    """Worst drop in each square of two rows over the die, the macros at their own drop."""
    die = geometry["die"]
    columns = int(numpy.ceil((die[2] - die[0]) / BIN_MICRONS))
    rows = int(numpy.ceil((die[3] - die[1]) / BIN_MICRONS))
    worst = float(voltages["drop"].max())

    # Cells, fillers and taps
    bins = numpy.full((rows, columns), -1.0)
    column = numpy.clip(((voltages["x"] - die[0]) / BIN_MICRONS).astype(int), 0, columns - 1)
    # Rails lie on the row grid, so the squares start a quarter off it, or
    # rounding would leave some of them empty.
    row = numpy.clip(((die[3] - voltages["y"]) / BIN_MICRONS + 0.25).astype(int), 0, rows - 1)
    numpy.maximum.at(bins, (row, column), voltages["drop"])
    # A wide cell leaves the squares under its right part empty, so they take
    # the drop of the square on their left.
    for _ in range(2):
        empty = bins[:, 1:] < 0
        bins[:, 1:][empty] = bins[:, :-1][empty]

    # Macros at the drop of their supply pin
    by_name = {name: index for index, name in enumerate(voltages["names"])}

    def place(box):
        return (int(round((box[0] - die[0]) / BIN_MICRONS * SCALE)), int(round((die[3] - box[3]) / BIN_MICRONS * SCALE)),
                int(round((box[2] - die[0]) / BIN_MICRONS * SCALE)), int(round((die[3] - box[1]) / BIN_MICRONS * SCALE)))

    image = numpy.kron(bins, numpy.ones((SCALE, SCALE)))
    for name, box in geometry["macros"].items():
        if name not in by_name:
            raise ReportError(f"macro {name} has no voltage on {rail}")
        left, top, right, bottom = place(box)
        image[top:bottom, left:right] = voltages["drop"][by_name[name]]

    height, width = image.shape
    table = numpy.array([colour(step / 255) for step in range(256)], dtype=numpy.uint8)
    pixels = table[numpy.clip((image / worst * 255).astype(int), 0, 255)]
    pixels[image < 0] = (40, 40, 40)

    # Outlines: the rail's M9 pins in grey, macros in white
    for box in geometry["pins"][rail]:
        left, top, right, bottom = place(box)
        pixels[top:bottom, left:max(right, left + 1)] = (160, 160, 160)
    for box in geometry["macros"].values():
        left, top, right, bottom = place(box)
        pixels[top:bottom, [left, right - 1]] = 255
        pixels[[top, bottom - 1], left:right] = 255

    # Feed points as white squares on the pins
    for x, y in sources:
        column = int((x - die[0]) / BIN_MICRONS * SCALE)
        line = int((die[3] - y) / BIN_MICRONS * SCALE)
        pixels[max(line - 3, 0):line + 4, max(column - 3, 0):column + 4] = 255

    # Worst point
    x = int((voltages["x"][voltages["worst"]] - die[0]) / BIN_MICRONS * SCALE)
    y = int((die[3] - voltages["y"][voltages["worst"]]) / BIN_MICRONS * SCALE)
    for step in range(-8, 9):
        for dx, dy in ((step, step), (step, -step)):
            if 0 <= x + dx < width and 0 <= y + dy < height:
                pixels[y + dy, x + dx] = 255

    # Scale on the right
    bar = numpy.zeros((height, 24, 3), dtype=numpy.uint8)
    for line in range(height):
        bar[line, :] = table[int(255 * (1 - line / (height - 1)))]
    gap = numpy.full((height, 12, 3), 255, dtype=numpy.uint8)
    write_png(path, numpy.concatenate([pixels, gap, bar], axis=1))

    # Labels
    command = ["convert", str(path), "-background", "white", "-gravity", "east", "-splice", "90x0",
               "-gravity", "north", "-splice", "0x36", "-font", "DejaVu-Sans", "-fill", "black",
               "-pointsize", "16", "-gravity", "northwest", "-annotate", "+8+8", title,
               "-pointsize", "13", "-annotate", f"+{width + 42}+38", f"{worst * 1e3:.1f} mV",
               "-annotate", f"+{width + 42}+{height + 20}", "0 mV", str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not path.is_file():
        raise ReportError(f"labelling {path} failed: {result.stderr.strip()}")
    sign_png(path, f"{GENERATOR}, from the grid analysis of the routed block")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def where(voltages, index=None):
    index = voltages["worst"] if index is None else index
    return (f"``{voltages['names'][index]}``, {voltages['layers'][index]}, "
            f"({voltages['x'][index]:.3f}, {voltages['y'][index]:.3f})")


def equals(voltages):
    """Other instances whose drop is the worst one's to 1 uV."""
    index = voltages["worst"]
    return [voltages["names"][other] for other in numpy.flatnonzero(voltages["drop"] >= voltages["drop"][index] - 1e-6)
            if other != index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, type=Path, help="folder of the grid analysis")
    parser.add_argument("--def", dest="design_def", required=True, type=Path, help="routed DEF that was analysed")
    parser.add_argument("--activity", help="what the activity came from, for the report")
    parser.add_argument("--activity-log", type=Path, help="log of the simulation that gave the activity")
    parser.add_argument("--limits", default="signoff/dsfec.limits.toml")
    parser.add_argument("--block-share", required=True, type=float,
                        help="part of the specification's drop, in percent, that the block may take")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="share of pins with activity, percent")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--title", default="dsfec static IR drop")
    args = parser.parse_args()

    limits = tomllib.loads(Path(args.limits).read_text())
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise ReportError(f"{args.limits}: no [limits] ir_drop_pct")
    if not 0 < args.block_share <= limit:
        raise ReportError(f"the block's share of {args.block_share}% is not within the limit of {limit}%")
    top_share = round(limit - args.block_share, 3)

    supplies, cases, library, (macro_count, macro_master, macro_mw), fixed_cells, settings = \
        read_log(args.stage / "stdout.txt")
    if fixed_cells is None and not args.activity:
        raise ReportError("the cells' power comes from a workload, but --activity does not say which")
    if set(supplies) != set(CORNER_NAMES):
        raise ReportError(f"corners in the log: {', '.join(supplies) or 'none'}")

    library_total = sum(load for _, load in library.values())
    for name, case in cases.items():
        expected = library_total if case["load"] == "library" else macro_count * macro_mw
        if abs(case["macros_mw"] - expected) > 0.01:
            raise ReportError(f"{name}: macros at {case['macros_mw']} mW in all, {expected:.4f} mW expected")

    # Cases by kind. The first even feed at SS is the ideal one, and the
    # pitch that has phases is the top level's.
    def named(corner, pitch, phase, load="spec"):
        found = {case["rail"]: name for name, case in cases.items()
                 if (case["corner"], case["pitch"], case["phase"], case["load"]) == (corner, pitch, phase, load)}
        missing = [rail for rail in RAILS if rail not in found]
        if missing:
            raise ReportError(f"no {corner} case at pitch {pitch}, phase {phase}, load {load} "
                              f"for {', '.join(missing)}")
        return found

    even_pitches = []
    phases = []
    feed_pitches = set()
    for case in cases.values():
        if case["corner"] != "slow" or case["load"] != "spec" or case["pitch"] == "ends":
            continue
        if case["phase"] == "even":
            if case["pitch"] not in even_pitches:
                even_pitches.append(case["pitch"])
        else:
            feed_pitches.add(case["pitch"])
            if case["phase"] not in phases:
                phases.append(case["phase"])
    if not even_pitches:
        raise ReportError("no even feed at SS")
    if len(feed_pitches) != 1:
        raise ReportError(f"phases are analysed at {len(feed_pitches)} pitches, one expected")
    feed_pitch = feed_pitches.pop()
    ideal = even_pitches[0]
    ideal_slow = named("slow", ideal, "even")
    ideal_typical = named("typical", ideal, "even")
    library_typical = named("typical", ideal, "even", "library")
    if len(library) != macro_count:
        raise ReportError(f"{len(library)} macros with a Liberty load, {macro_count} in the block")
    ends = named("slow", "ends", "even")
    by_phase = {phase: named("slow", feed_pitch, phase) for phase in phases}
    by_even = {pitch: named("slow", pitch, "even") for pitch in even_pitches}

    # Worst drop of every case, then the worst phase of each rail
    faults = []
    worst = {}
    for name, case in cases.items():
        drops, _ = read_drops(args.stage / f"{name}.voltage.csv", case["rail"], supplies[case["corner"]])
        if len(drops) != case["pins"]:
            raise ReportError(f"{name}: {len(drops)} pins in the voltage file, {case['pins']} on the net")
        drop = float(drops.max())
        worst[name] = (drop, 100 * drop / supplies[case["corner"]])
    worst_phase = {}
    for rail in RAILS:
        # Ties go to the lowest phase, so the choice repeats.
        worst_phase[rail] = max(sorted(phases, key=float), key=lambda phase: worst[by_phase[phase][rail]][0])
    main_case = {rail: by_phase[worst_phase[rail]][rail] for rail in RAILS}

    full = {}
    for name in list(main_case.values()) + list(ideal_slow.values()) + list(ideal_typical.values()):
        if name not in full:
            full[name] = read_voltages(args.stage / f"{name}.voltage.csv", cases[name]["rail"],
                                       supplies[cases[name]["corner"]])

    summary = None
    if args.activity_log:
        if not args.activity_log.is_file():
            raise ReportError(f"no log of the activity run at {args.activity_log}")
        log = args.activity_log.read_text(errors="replace")
        if not re.search(r"^BENCH PASS$", log, re.M):
            faults.append("the activity run did not pass its bench")
        summary = re.search(r"^SUMMARY .*$", log, re.M)

    if fixed_cells is None:
        annotated, pins = read_annotation(args.stage / "annotation.txt")
        if annotated < args.min_annotated:
            faults.append(f"only {annotated:.1f}% of {pins} pins have activity, at least {args.min_annotated}% wanted")
    power = {corner: read_power(args.stage / f"power_{corner}.txt") for corner in CORNER_NAMES}
    geometry_file = args.stage / "geometry.json"
    if not geometry_file.is_file():
        raise ReportError(f"no geometry at {geometry_file}")
    geometry = json.loads(geometry_file.read_text())

    for rail in RAILS:
        percent = worst[main_case[rail]][1]
        if percent > args.block_share:
            faults.append(f"{rail} drops {percent:.2f}% at SS under the {feed_pitch} um feed at phase "
                          f"{worst_phase[rail]} um, over the block's share of {args.block_share:g}%")
    verdict = "FAIL" if faults else "PASS"

    # Pictures of the main case
    args.out.parent.mkdir(parents=True, exist_ok=True)
    pictures = {}
    for rail in RAILS:
        drop, percent = worst[main_case[rail]]
        pictures[rail] = args.out.with_name(f"{args.out.stem}_{rail}.png")
        title = (f"{rail} static drop at SS {supplies['slow']:.2f} V, {feed_pitch} um feed at phase "
                 f"{worst_phase[rail]} um, worst {drop * 1e3:.1f} mV ({percent:.2f}%)")
        draw_map(pictures[rail], rail, full[main_case[rail]], geometry,
                 read_sources(args.stage / f"{main_case[rail]}.vsrc"), title)

    # Report
    # A fixed cell power can be far below the workload's, so it gets more digits.
    power_digits = 4 if fixed_cells else 2

    def mw(value):
        return f"{value * 1e3:.{power_digits}f}"

    def percent_of(name):
        return f"{worst[name][1]:.2f}"

    def microns(value):
        return f"{value:g}"

    def spread(values):
        low, high = f"{min(values):.2f}", f"{max(values):.2f}"
        return low if low == high else f"{low} to {high}"

    pin_boxes = [box for rail in RAILS for box in geometry["pins"][rail]]
    pin_widths = sorted({round(box[2] - box[0], 3) for box in pin_boxes})
    pin_lengths = sorted({round(box[3] - box[1], 2) for box in pin_boxes})
    macro_total = macro_count * macro_mw * 1e-3
    if fixed_cells:
        cell_power = {corner: fixed_cells[1] * 1e-3 for corner in CORNER_NAMES}
    else:
        cell_power = {corner: power[corner]["Total"][3] - power[corner]["Macro"][3] for corner in CORNER_NAMES}
    ir_power = {corner: cell_power[corner] + macro_total for corner in CORNER_NAMES}

    lines = [f".. Written by {GENERATOR} from the grid analysis of the routed block.", ""]
    lines += [args.title, "=" * len(args.title), ""]
    if macro_count:
        lines += [f"The layout analysed is the routed DEF with SHA-256 ``{sha256(args.design_def)}``. The figures are "
                  f"estimates, because the SRAM's Liberty view is typical only and its power is the specification's "
                  f"figure, not a model of the macro.", ""]
    else:
        lines += [f"The layout analysed is the DEF with SHA-256 ``{sha256(args.design_def)}``. It holds no macros.", ""]
    if settings:
        lines += [f"The layer resistances of this run were changed by ``{settings}``, so its figures are those "
                  f"of a trial.", ""]

    lines += ["Feed and budget", "---------------", ""]
    lines += [f"The block's supply pins are the M9 straps of its grid, {len(geometry['pins']['VDD'])} for VDD and "
              f"{len(geometry['pins']['VSS'])} for VSS, "
              f"{' or '.join(f'{width:g}' for width in pin_widths)} um wide and "
              f"{' or '.join(f'{length:.2f}' for length in pin_lengths)} um long. The top level feeds them with "
              f"Pad-layer straps that cross the pins at a {feed_pitch} um pitch, with V9 cuts at each crossing. "
              f"The SoC's bumps set where those straps fall, so they can have any phase, and the end of a pin "
              f"beyond its last crossing is a stub fed from one side. We analyse the phases from 0 to "
              f"{phases[-1]} um (counted from the die's bottom edge) in steps of "
              f"{microns(float(phases[1]) - float(phases[0])) if len(phases) > 1 else feed_pitch} um and "
              f"take the worst on each rail.", ""]
    lines += [f"The specification allows {limit:g}% static drop on each rail for the block and the top level "
              f"together. The block's share is {args.block_share:g}%, at SS with the sustained workload, "
              f"{macro_mw:g} mW in each macro and this feed at its worst phase. That leaves the top level "
              f"{top_share:g}% from its bumps to the block's pins.", ""]

    lines += ["Result", "------", ""]
    rows = []
    for rail in RAILS:
        drop, percent = worst[main_case[rail]]
        rows.append((rail, worst_phase[rail], f"{drop * 1e3:.1f}", f"{percent:.2f}", f"{args.block_share:g}",
                     "FAIL" if percent > args.block_share else "pass"))
    lines += table(("Rail", "Worst phase (um)", "Drop at SS (mV)", "Drop (%)", "Block's share (%)", "Result"), rows)
    lines += ["", f"Under the top level's {feed_pitch} um feed at its worst phase, the block drops "
              f"{worst[main_case['VDD']][1]:.2f}% on VDD and {worst[main_case['VSS']][1]:.2f}% on VSS at SS, "
              f"{supplies['slow']:.2f} V. Result: {verdict}.", ""]
    lines += [f"* {fault}" for fault in faults] + ([""] if faults else [])

    lines += ["Feed spacing", "------------", ""]
    lines += [f"The drop depends on how often the top level feeds the M9 pins. The table gives the worst drop at SS for even feeds that include both ends of each pin, from "
              f"every {ideal} um (which holds each pin at the supply over its length) down to the top "
              f"level's pitch, then the top level's feed at its worst phase and the pin ends alone.", ""]

    def pitch_text(pitch):
        return f"every {pitch} um, ideal" if pitch == ideal else f"every {pitch} um, even"

    rows = [(pitch_text(pitch), cases[by_even[pitch]["VDD"]]["sources"], percent_of(by_even[pitch]["VDD"]),
             percent_of(by_even[pitch]["VSS"])) for pitch in even_pitches]
    rows.append((f"every {feed_pitch} um, worst phase (VDD {worst_phase['VDD']} um, VSS {worst_phase['VSS']} um)",
                 cases[main_case["VDD"]]["sources"], percent_of(main_case["VDD"]), percent_of(main_case["VSS"])))
    rows.append(("pin ends alone", cases[ends["VDD"]]["sources"], percent_of(ends["VDD"]), percent_of(ends["VSS"])))
    lines += table(("Feed at SS", "VDD sources", "VDD (%)", "VSS (%)"), rows) + [""]
    lines += [f"The top level's {feed_pitch} um feed at each phase:", ""]
    rows = [(phase, percent_of(by_phase[phase]["VDD"]), percent_of(by_phase[phase]["VSS"]))
            for phase in sorted(phases, key=float)]
    lines += table(("Phase (um)", "VDD (%)", "VSS (%)"), rows) + [""]

    lines += ["Worst drop", "----------", ""]
    rows = []
    for rail in RAILS:
        for label, corner, name in ((f"{feed_pitch} um, phase {worst_phase[rail]} um", "slow", main_case[rail]),
                                    (f"every {ideal} um", "slow", ideal_slow[rail]),
                                    (f"every {ideal} um", "typical", ideal_typical[rail])):
            drop, percent = worst[name]
            rows.append((rail, f"{CORNER_NAMES[corner]}, {supplies[corner]:.2f} V", label, f"{drop * 1e3:.1f}",
                         f"{percent:.2f}", where(full[name])))
    lines += table(("Rail", "Corner", "Feed", "Drop (mV)", "Drop (%)", "Where (instance, layer, x and y in um)"), rows)
    lines += ["", "The voltage file gives each instance's supply pin as one node on M1. For a macro that node "
              "lies near its middle, although the macro's supply pins are on M4 and are reached by M5 straps."]
    for rail in RAILS:
        others = equals(full[main_case[rail]])
        if others:
            lines[-1] += (f" Under the top level's feed on {rail}, " + ", ".join(f"``{name}``" for name in others)
                          + (" drop" if len(others) > 1 else " drops") + " the same to 1 uV.")
    lines += ["", "The worst standard cells that draw current under the top level's feed are:", ""]
    rows = []
    for rail in RAILS:
        voltages = full[main_case[rail]]
        cells = [index for index in numpy.argsort(-voltages["drop"], kind="stable")
                 if voltages["names"][index] not in geometry["macros"]
                 and not voltages["names"][index].startswith(QUIET_CELLS)]
        if not cells:
            continue
        index = cells[0]
        rows.append((rail, f"{voltages['drop'][index] * 1e3:.1f}",
                     f"{100 * voltages['drop'][index] / supplies['slow']:.2f}", where(voltages, index)))
    lines += table(("Rail", "Drop at SS (mV)", "Drop (%)", "Where"), rows) + [""]

    lines += ["Workload and power", "------------------", ""]
    if fixed_cells:
        if fixed_cells[0] == 1:
            lines += [f"No workload is analysed. The one cell draws a fixed {fixed_cells[1]:g} mW, set in place "
                      f"of what its Liberty view gives.", ""]
        else:
            lines += [f"No workload is analysed. The {fixed_cells[0]} cells share a fixed {fixed_cells[1]:g} mW "
                      f"evenly, each set in place of what its Liberty view gives.", ""]
    else:
        lines += [f"The activity comes from {args.activity}: {annotated:.1f}% of {pins} pins are annotated. The "
                  f"simulation has no cell delays, so glitches are left out.", ""]
        if summary:
            lines += ["The bench summed the run up as::", "", "    " + summary.group(0), ""]
    if macro_count:
        lines += [f"Each of the {macro_count} ``{macro_master}`` macros is set to {macro_mw:g} mW, the "
                  f"specification's figure for one access per cycle, in place of the power that its Liberty view "
                  f"gives for the workload (shown for reference below).", ""]
    rows = []
    if fixed_cells:
        rows.append(("Cells at a fixed power", mw(cell_power["slow"]), mw(cell_power["typical"])))
    else:
        for group in POWER_GROUPS[:3]:
            rows.append((group, mw(power["slow"][group][3]), mw(power["typical"][group][3])))
    if macro_count:
        rows.append((f"Macros, {macro_count} x {macro_mw:g} mW", mw(macro_total), mw(macro_total)))
    rows.append(("Total used for the drop", mw(ir_power["slow"]), mw(ir_power["typical"])))
    if macro_count:
        rows.append(("Macros by their Liberty view", mw(power["slow"]["Macro"][3]), mw(power["typical"]["Macro"][3])))
    lines += table(("Power (mW)", "SS", "TT"), rows) + [""]
    if not fixed_cells:
        rows = [(kind, mw(power["slow"]["Total"][column] - power["slow"]["Macro"][column]),
                 mw(power["typical"]["Total"][column] - power["typical"]["Macro"][column]))
                for column, kind in enumerate(("Internal", "Switching", "Leakage"))]
        lines += ["The cells' power splits as follows:", ""]
        lines += table(("Cells (mW)", "SS", "TT"), rows) + [""]

    library_mw = [value[0] for value in library.values()]
    lines += ["Macros at their Liberty power", "-----------------------------", ""]
    if macro_count:
        lines += [f"The sign-off's drop check loads each macro with the power that its Liberty view gives for the "
                  f"workload plus the specification's {macro_mw:g} mW. We repeat the ideal feed at TT with that "
                  f"load, so that the two can be compared. The Liberty view gives {spread(library_mw)} mW a "
                  f"macro at TT, so each macro draws {spread([value + macro_mw for value in library_mw])} mW, "
                  f"{library_total:.2f} mW in all against {macro_total * 1e3:.2f} mW above.", ""]
        rows = []
        for rail in RAILS:
            spec_drop, spec_percent = worst[ideal_typical[rail]]
            drop, percent = worst[library_typical[rail]]
            rows.append((rail, f"{spec_drop * 1e3:.1f} ({spec_percent:.2f}%)", f"{drop * 1e3:.1f} ({percent:.2f}%)"))
        lines += table(("Rail", f"Macros at {macro_mw:g} mW, mV", f"Macros at Liberty + {macro_mw:g} mW, mV"), rows)
        lines += [""]
    else:
        lines += ["The layout has no macros, so the sign-off's macro load changes nothing here.", ""]

    lines += ["Pictures", "--------", ""]
    for rail in RAILS:
        lines += [f"* {rail}: ``{pictures[rail].name}``"]
    lines += ["", f"Each picture shows the top level's {feed_pitch} um feed at that rail's worst phase at SS. It "
              f"gives the worst drop of the pins in each square of two rows ({BIN_MICRONS} um), the macros at the "
              f"drop of their supply pin (white outlines), the rail's M9 pins in grey with the feed points as "
              f"white squares, and the worst point as a white cross. North is up.", ""]

    args.out.write_text("\n".join(lines))
    for fault in faults:
        print(f"ir: {fault}")
    print(f"ir: {verdict}, VDD {worst[main_case['VDD']][1]:.2f}% (phase {worst_phase['VDD']} um), "
          f"VSS {worst[main_case['VSS']][1]:.2f}% (phase {worst_phase['VSS']} um) at SS under the {feed_pitch} um "
          f"feed, block's share {args.block_share:g}%; ideal feed VDD {percent_of(ideal_slow['VDD'])}%, "
          f"VSS {percent_of(ideal_slow['VSS'])}%; report {args.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"ir: FAIL, {error}")
        sys.exit(1)
