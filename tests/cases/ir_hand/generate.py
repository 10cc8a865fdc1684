#!/usr/bin/env python3
"""Write the layout of the IR hand case from case.toml as DEF."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

GENERATOR = "tests/cases/ir_hand/generate.py"
DBU = 1000
# The kit's default single-cut vias, bottom layer first
STACK = (("M1", "VIA12"), ("M2", "VIA23"), ("M3", "VIA34"), ("M4", "VIA45"),
         ("M5", "VIA56"), ("M6", "VIA67"), ("M7", "VIA78"), ("M8", "VIA89"))


def point(x, y):
    return f"( {round(x * DBU)} {round(y * DBU)} )"


def pin_centres(lef_file, master, net):
    """Centres of the rectangles of one pin of a cell, from its LEF."""
    text = Path(lef_file).read_text()
    body = re.search(rf"^MACRO {master}\b(.*?)^END {master}\b", text, re.S | re.M)
    if not body:
        raise SystemExit(f"{lef_file}: no cell {master}")
    pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", body.group(1), re.S | re.M)
    if not pin:
        raise SystemExit(f"{lef_file}: {master} has no pin {net}")
    rects = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(1))
    return [((float(left) + float(right)) / 2, (float(bottom) + float(top)) / 2) for left, bottom, right, top in rects]


def straps(case):
    """Each rail's stack point and the low and high ends of its strap."""
    cell = case["cell"]
    strap = case["strap"]
    found = {}
    for net, rail in case["rail"].items():
        x = cell["x"] + rail["pin_x"]
        y = cell["y"] + rail["pin_y"]
        if rail["end_y"] > y:
            low, high = y - strap["overhang"], rail["end_y"]
        else:
            low, high = rail["end_y"], y + strap["overhang"]
        found[net] = (x, y, low, high)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", type=Path, default=Path(__file__).with_name("case.toml"))
    parser.add_argument("--cell-lef", required=True, type=Path, help="the kit's LEF of the cell's flavour")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    case = tomllib.loads(args.case.read_text())
    cell = case["cell"]
    strap = case["strap"]
    half = strap["width"] / 2

    # A stack must stand on the centre of its pin, where the analysis joins
    # the cell to the pin's metal.
    for net, rail in case["rail"].items():
        centres = pin_centres(args.cell_lef, cell["master"], net)
        if not any(abs(x - rail["pin_x"]) < 1e-6 and abs(y - rail["pin_y"]) < 1e-6 for x, y in centres):
            raise SystemExit(f"{args.case}: ({rail['pin_x']}, {rail['pin_y']}) is no centre of {cell['master']}/{net}")

    lines = [f"# Written by {GENERATOR} from {args.case.name}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', "DESIGN ir_hand ;", f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) {point(case['die']['width'], case['die']['height'])} ;", ""]
    lines += ["COMPONENTS 1 ;", f"- {cell['name']} {cell['master']} + FIXED {point(cell['x'], cell['y'])} N ;",
              "END COMPONENTS", ""]

    rails = straps(case)
    lines.append(f"PINS {len(rails)} ;")
    for net, (x, y, low, high) in rails.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"- {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}",
                  f"  + PORT + LAYER {strap['layer']} {point(-half, -(high - low) / 2)} {point(half, (high - low) / 2)}",
                  f"  + FIXED {point(x, (low + high) / 2)} N ;"]
    lines += ["END PINS", ""]

    lines.append(f"SPECIALNETS {len(rails)} ;")
    for net, (x, y, low, high) in rails.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"- {net} ( * {net} )", f"  + ROUTED + RECT {strap['layer']} {point(x - half, low)} {point(x + half, high)}"]
        for number, (layer, via) in enumerate(STACK):
            lead = "  + ROUTED" if number == 0 else "    NEW"
            lines.append(f"{lead} {layer} 0 + SHAPE STRIPE {point(x, y)} {via}")
        lines.append(f"  + USE {use} ;")
    lines += ["END SPECIALNETS", "", "END DESIGN", ""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"case: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
