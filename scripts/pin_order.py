#!/usr/bin/env python3
"""Pin order of dsfec from its routed DEF, as CSV for the top level's floorplan."""

import argparse
import csv
import re
import sys
from pathlib import Path

EDGES = ("west", "north", "east", "south")
# Point of a pin shape after the pin's orientation, from (x, y) relative to
# the pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


def def_pins(path):
    """Die box, database units and the ports of a DEF with their shapes in DEF units."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Failure(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise Failure(f"{path}: cannot read the pin entry '{entry.strip()[:60]}'")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise Failure(f"{path}: pin {name.group(1)} is not placed")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation not in ORIENTATIONS:
                raise Failure(f"{path}: pin {name.group(1)} has orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\w+)(?: [^(]*?)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs, ys = [x + cx for cx, _ in corners], [y + cy for _, cy in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if not shapes:
            raise Failure(f"{path}: pin {name.group(1)} has no shape")
        pins[name.group(1)] = {"direction": direction.group(1) if direction else None,
                               "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise Failure(f"{path}: {len(pins)} pins read, the PINS section counts {section.group(1)}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def edge_of(box, die):
    """Edge of the die that a pin shape lies on."""
    _, x1, y1, x2, y2 = box
    touching = [edge for edge, hit in zip(EDGES, (x1 == die[0], y2 == die[3], x2 == die[2], y1 == die[1])) if hit]
    return touching[0] if len(touching) == 1 else None


def pin_order(path):
    """Signal pins by edge and in order along it, from its west or south end."""
    dbu, die, pins = def_pins(path)
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise Failure(f"{name} has {len(pin['shapes'])} shapes, expected one")
        box = pin["shapes"][0]
        edge = edge_of(box, die)
        if edge is None:
            raise Failure(f"{name} does not lie on exactly one edge of the die")
        layer, x1, y1, x2, y2 = box
        rows.append({"edge": edge, "port": name, "direction": pin["direction"], "layer": layer,
                     "x": (x1 + x2) / 2 / dbu, "y": (y1 + y2) / 2 / dbu, "width": (x2 - x1) / dbu, "height": (y2 - y1) / dbu})
    ordered = []
    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["port"]))
        for order, row in enumerate(on_edge, 1):
            ordered.append({**row, "order": order})
    return ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--source", default="the routed DEF", help="what the first line names as the DEF's origin")
    args = parser.parse_args()
    try:
        rows = pin_order(args.design)
    except (Failure, OSError) as error:
        print(f"pin order: {error}")
        return 1
    with open(args.out, "w", newline="") as out:
        out.write(f"# dsfec pin order, written by scripts/pin_order.py from {args.source}\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["edge", "order", "port", "direction", "layer", "x_um", "y_um", "width_um", "height_um"])
        for row in rows:
            writer.writerow([row["edge"], row["order"], row["port"], row["direction"], row["layer"],
                             f"{row['x']:.4f}", f"{row['y']:.4f}", f"{row['width']:.3f}", f"{row['height']:.3f}"])
    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES)
    print(f"pin order: {args.out}, {len(rows)} signal pins ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
