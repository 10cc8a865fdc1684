#!/usr/bin/env python3
"""Hold the block's LEF abstract to its routed DEF: pins, supplies and the M7 stripes."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

from pin_order import Failure, def_pins, edge_of

LAYERS = [f"M{index}" for index in range(1, 10)]


def read_lef(path, dbu):
    """Size, pins and obstructions of the one macro of a LEF, in DEF units."""
    macro = size = pin = None
    pins, obstructions, layer, section = {}, {}, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise Failure(f"{path}: more than one macro")
            macro = words[1]
        elif keyword == "SIZE" and pin is None:
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin, section = None, None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
        elif keyword == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif keyword == "LAYER" and section:
            layer = words[1]
        elif keyword == "RECT" and section:
            try:
                box = [round(float(value) * dbu) for value in words[1:5]]
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            shape = (layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if section == "pin":
                pins[pin]["shapes"].append(shape)
            else:
                obstructions.setdefault(layer, []).append(shape[1:])
        elif keyword in ("POLYGON", "VIA") and section:
            raise Failure(f"{path}:{number}: {keyword} shapes are not read by this check")
    if macro is None or size is None:
        raise Failure(f"{path}: no macro with a size")
    return macro, size, pins, obstructions


def technology_width(platform, layer):
    text = Path(platform, "lef", "asap7_tech_1x_201209.lef").read_text()
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.M | re.S)
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(1), re.M) if match else None
    if not width:
        raise Failure(f"no width of {layer} in the technology LEF")
    return float(width.group(1))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(lef_path, def_path, platform, report):
    dbu, die, ports = def_pins(def_path)
    macro, size, pins, obstructions = read_lef(lef_path, dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    report("size", macro == "dsfec" and size == (width, height),
           f"macro {macro} of {size[0] / dbu} by {size[1] / dbu} um, die {width / dbu} by {height / dbu} um")

    # Signal pins: name, direction, edge and layer
    signals = {name for name, port in ports.items() if port["use"] not in ("POWER", "GROUND")}
    faults = [f"{name} missing from the LEF" for name in sorted(signals - set(pins))]
    faults += [f"{name} in the LEF but no port of the DEF" for name in sorted(set(pins) - set(ports))]
    for name in sorted(signals & set(pins)):
        port, pin = ports[name], pins[name]
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes in the LEF")
            continue
        lef_box, def_box = pin["shapes"][0], port["shapes"][0]
        if lef_box[0] != def_box[0]:
            faults.append(f"{name} on {lef_box[0]} in the LEF, {def_box[0]} in the DEF")
        if edge_of(lef_box, (0, 0, width, height)) != edge_of(def_box, die) or edge_of(def_box, die) is None:
            faults.append(f"{name} on the {edge_of(lef_box, (0, 0, width, height))} edge in the LEF, "
                          f"the {edge_of(def_box, die)} edge in the DEF")
        if pin["direction"] != port["direction"]:
            faults.append(f"{name} is {pin['direction']} in the LEF, {port['direction']} in the DEF")
        moved = [a - b for a, b in zip(lef_box[1:], def_box[1:])]
        if moved != [-die[0], -die[1]] * 2:
            faults.append(f"{name} has another shape in the LEF than in the DEF")
    report("pins", not faults, f"{len(signals)} signal pins equal in name, direction, edge, layer and shape"
           if not faults else "; ".join(faults[:6]))

    # Supply pins: the M9 straps, as POWER and GROUND
    faults = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin, port = pins.get(name), ports.get(name)
        if pin is None or port is None:
            faults.append(f"{name} missing from the {'LEF' if pin is None else 'DEF'}")
            continue
        if pin["use"] != use or port["use"] != use:
            faults.append(f"{name} is USE {pin['use']} in the LEF and {port['use']} in the DEF, wanted {use}")
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {"M9"}:
            faults.append(f"{name} on {sorted(layers)}, wanted M9 alone")
        shifted = sorted((layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]) for layer, x1, y1, x2, y2 in port["shapes"])
        if sorted(pin["shapes"]) != shifted:
            faults.append(f"{name} straps differ between the LEF and the DEF")
    straps = sum(len(pins.get(name, {}).get("shapes", [])) for name in ("VDD", "VSS"))
    report("supplies", not faults, f"VDD and VSS as POWER and GROUND on {straps} M9 straps" if not faults else "; ".join(faults))

    # M7 stripes kept for the top level
    text = Path(def_path).read_text()
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    stripes = []
    for match in re.finditer(r"- LAYER M7\b[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1) if section else ""):
        x1, y1, x2, y2 = (int(value) for value in match.groups())
        if y1 <= die[1] and y2 >= die[3]:
            stripes.append((x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
    closed = [(stripe, box) for stripe in stripes for box in obstructions.get("M7", []) if overlap(stripe, box)]
    tracks = [(int(start), int(count), int(step)) for start, count, step in
              re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M)]
    centres = [start + step * index - die[0] for start, count, step in tracks for index in range(count)]
    # A track counts as open when a whole wire of the least width on it lies inside a stripe.
    half = round(technology_width(platform, "M7") * dbu / 2)
    open_tracks = sum(1 for x in centres if any(stripe[0] <= x - half and x + half <= stripe[2] for stripe in stripes))
    m7_obstructions = obstructions.get("M7", [])
    if closed:
        stripe, box = closed[0]
        text = (f"the stripe at x {stripe[0] / dbu} to {stripe[2] / dbu} um lies under the M7 obstruction "
                f"{[value / dbu for value in box]}")
    elif not stripes or not m7_obstructions:
        text = f"{len(stripes)} reserved stripes in the DEF and {len(m7_obstructions)} M7 obstructions in the LEF"
    else:
        text = (f"{len(stripes)} reserved stripes ({open_tracks} of {len(centres)} M7 tracks) clear of the "
                f"{len(m7_obstructions)} M7 obstructions")
    report("m7", bool(stripes) and bool(m7_obstructions) and not closed, text)
    return dbu, die, pins, obstructions


def check_cover(def_path, platform, macro_lef, die, dbu, pins, obstructions, report):
    """Every shape of the routed block on M1 to M9 lies under the LEF's obstructions or pins."""
    import klayout.db as db

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
                                       *sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))),
                                       macro_lef]
    layout = db.Layout()
    layout.read(def_path, options)
    if round(layout.dbu * dbu, 9) != 1:
        raise Failure(f"the layout reads in steps of {layout.dbu} um, the DEF in 1/{dbu} um")
    top = layout.top_cell()
    faults, counted = [], 0
    for name in LAYERS:
        index = layout.find_layer(db.LayerInfo(name))
        if index is None:
            continue
        metal = db.Region(top.begin_shapes_rec(index))
        counted += metal.count()
        cover = db.Region()
        boxes = obstructions.get(name, []) + [box for pin in pins.values() for layer, *box in pin["shapes"] if layer == name]
        for x1, y1, x2, y2 in boxes:
            cover.insert(db.Box(x1 + die[0], y1 + die[1], x2 + die[0], y2 + die[1]))
        bare = metal - cover
        if not bare.is_empty():
            faults.append(f"{name}: {bare.count()} pieces of metal outside the obstructions and pins, first at {bare.bbox()}")
    report("cover", not faults and counted > 0, f"{counted} shapes of the block on M1 to M9 under the obstructions or pins"
           if not faults else "; ".join(faults[:4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, for the LEFs that the DEF needs")
    parser.add_argument("--macro-lef", required=True, help="LEF of the SRAM")
    args = parser.parse_args()
    failed = []

    def report(name, passed, text):
        print(f"lef {name}: {'PASS' if passed else 'FAIL'}, {text}")
        if not passed:
            failed.append(name)

    try:
        dbu, die, pins, obstructions = check(args.lef, args.design, args.platform, report)
        check_cover(args.design, args.platform, args.macro_lef, die, dbu, pins, obstructions, report)
    except (Failure, OSError) as error:
        print(f"lef: FAIL, cannot check: {error}")
        return 1
    if failed:
        print(f"lef: FAIL ({', '.join(failed)})")
        return 1
    print("lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
