#!/usr/bin/env python3
"""Hold a LEF or DEF of dsfec to release 1.3's abstract: outline, pins and M7 obstructions."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

from pin_order import Failure, def_pins

HEADER = "# dsfec abstract of release 1.3 (outline, pins, M7 obstructions), written by scripts/check_abstract.py --extract from {}"
# Statements that carry nothing that this check compares
SKIPPED = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"},
    "macro": {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"},
    "pin": {"SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"},
    "shapes": {"WIDTH", "CLASS"},
}


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise Failure(f"{where}: '{word}' is not a number")


def text(value):
    return format(value.normalize(), "f")


def box_text(layer, box):
    return f"{layer} ({text(box[0])}, {text(box[1])}) to ({text(box[2])}, {text(box[3])})"


class Statements:
    """LEF words split into statements, each a list of words with its line number."""

    def __init__(self, path, source):
        self.path = path
        self.items = []
        words, first = [], None
        for number, line in enumerate(source.splitlines(), 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                if first is None:
                    first = number
                if word == ";":
                    self.items.append((first, words))
                    words, first = [], None
                else:
                    words.append(word)
                    # Block keywords end their statement without a semicolon.
                    if words in (["PORT"], ["OBS"], ["UNITS"]) or (words[0] in ("MACRO", "PIN", "END") and len(words) == 2):
                        self.items.append((first, words))
                        words, first = [], None
            if words == ["END"]:
                self.items.append((first, words))
                words, first = [], None
        if words:
            raise Failure(f"{path}:{first}: unfinished statement '{' '.join(words)}'")
        self.index = 0

    def next(self, block):
        if self.index >= len(self.items):
            raise Failure(f"{self.path}: the file ends inside {block}")
        line, words = self.items[self.index]
        self.index += 1
        return line, words

    def done(self):
        return self.index >= len(self.items)


def read_shapes(statements, block, where):
    """RECT statements of a PORT or OBS block, by layer, up to its END."""
    shapes, layer = [], None
    while True:
        line, words = statements.next(block)
        keyword = words[0]
        if words == ["END"]:
            return shapes
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if words[1:2] == ["MASK"]:
                values = values[1:]
            if layer is None or len(values) != 4:
                raise Failure(f"{where}:{line}: cannot read '{' '.join(words)}'")
            x1, y1, x2, y2 = (number(value, f"{where}:{line}") for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword not in SKIPPED["shapes"]:
            raise Failure(f"{where}:{line}: {keyword} in {block} is not read by this check")


def read_lef(path):
    """Macro, outline, pins and M7 obstructions of the one macro of a LEF."""
    statements = Statements(path, Path(path).read_text())
    abstract = {"macro": None, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}, "m7": None}
    while not statements.done():
        line, words = statements.next("the library")
        keyword = words[0]
        if keyword in SKIPPED["top"]:
            continue
        if keyword == "UNITS":
            while statements.next("UNITS")[1] != ["END", "UNITS"]:
                pass
        elif words == ["END", "LIBRARY"]:
            break
        elif keyword == "MACRO":
            if abstract["macro"] is not None:
                raise Failure(f"{path}:{line}: a second macro, {words[1]}")
            abstract["macro"] = words[1]
            read_macro(statements, path, abstract)
        else:
            raise Failure(f"{path}:{line}: {keyword} is not read by this check")
    if abstract["macro"] is None:
        raise Failure(f"{path}: no MACRO")
    if abstract["size"] is None:
        raise Failure(f"{path}: no SIZE in macro {abstract['macro']}")
    if not abstract["pins"]:
        raise Failure(f"{path}: no PIN in macro {abstract['macro']}")
    if abstract["m7"] is None:
        raise Failure(f"{path}: no OBS in macro {abstract['macro']}")
    if not abstract["m7"]:
        raise Failure(f"{path}: no OBS on M7 in macro {abstract['macro']}")
    return abstract


def read_macro(statements, path, abstract):
    name = abstract["macro"]
    while True:
        line, words = statements.next(f"macro {name}")
        keyword = words[0]
        where = f"{path}:{line}"
        if keyword in SKIPPED["macro"]:
            continue
        if words == ["END", name]:
            return
        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            abstract["size"] = (number(words[1], where), number(words[3], where))
        elif keyword == "ORIGIN" and len(words) == 3:
            abstract["origin"] = (number(words[1], where), number(words[2], where))
        elif keyword == "PIN" and len(words) == 2:
            if words[1] in abstract["pins"]:
                raise Failure(f"{where}: pin {words[1]} a second time")
            abstract["pins"][words[1]] = read_pin(statements, path, words[1])
        elif words == ["OBS"]:
            shapes = read_shapes(statements, "OBS", path)
            abstract["m7"] = sorted((abstract["m7"] or []) + [shape[1:] for shape in shapes if shape[0] == "M7"])
        else:
            raise Failure(f"{where}: '{' '.join(words)}' in macro {name} is not read by this check")


def read_pin(statements, path, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        line, words = statements.next(f"pin {name}")
        keyword = words[0]
        if words == ["END", name]:
            break
        if keyword == "DIRECTION" and len(words) >= 2:
            pin["direction"] = words[1]
        elif keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif words == ["PORT"]:
            pin["shapes"] += read_shapes(statements, f"pin {name}", path)
        elif keyword not in SKIPPED["pin"] and not keyword.startswith("ANTENNA"):
            raise Failure(f"{path}:{line}: '{' '.join(words)}' in pin {name} is not read by this check")
    if not pin["shapes"]:
        raise Failure(f"{path}: pin {name} has no shape")
    pin["shapes"].sort()
    return pin


def read_def(path):
    """The same items of a placed or routed DEF, with the M7 obstructions that
    the LEF writer makes of it: the die less the full-height M7 stripes."""
    dbu, die, ports = def_pins(path)
    source = Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", source, re.M)
    if not design:
        raise Failure(f"{path}: no DESIGN")
    scale = Decimal(dbu)

    def microns(value, offset):
        return Decimal(value - offset) / scale

    pins = {}
    for name, port in ports.items():
        shapes = sorted((layer, microns(x1, die[0]), microns(y1, die[1]), microns(x2, die[0]), microns(y2, die[1]))
                        for layer, x1, y1, x2, y2 in port["shapes"])
        pins[name] = {"direction": port["direction"], "use": port["use"], "shapes": shapes}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", source, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no BLOCKAGES, so no M7 stripes")
    stripes = []
    for entry in section.group(1).split(";"):
        if not re.match(r"\s*-\s+LAYER M7\b", entry):
            continue
        for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x1, y1, x2, y2 = (int(value) for value in corners)
            if min(y1, y2) > die[1] or max(y1, y2) < die[3]:
                raise Failure(f"{path}: the M7 blockage {corners} does not span the die's height")
            stripes.append((min(x1, x2), max(x1, x2)))
    if not stripes:
        raise Failure(f"{path}: no M7 blockages")
    m7, left = [], die[0]
    for x1, x2 in sorted(stripes):
        if x1 > left:
            m7.append((microns(left, die[0]), Decimal(0), microns(x1, die[0]), microns(die[3], die[1])))
        left = max(left, x2)
    if left < die[2]:
        m7.append((microns(left, die[0]), Decimal(0), microns(die[2], die[0]), microns(die[3], die[1])))
    return {"macro": design.group(1), "size": (microns(die[2], die[0]), microns(die[3], die[1])),
            "origin": (Decimal(0), Decimal(0)), "pins": pins, "m7": m7}


def compare(abstract, reference):
    """Every difference from the reference, one line each."""
    faults = []
    if abstract["macro"] != reference["macro"]:
        faults.append(f"macro {abstract['macro']}, release 1.3 {reference['macro']}")
    for item in ("size", "origin"):
        if abstract[item] != reference[item]:
            faults.append(f"{item} {' by '.join(map(text, abstract[item]))} um, "
                          f"release 1.3 {' by '.join(map(text, reference[item]))} um")

    pins, wanted = abstract["pins"], reference["pins"]
    faults += [f"pin {name} is missing, release 1.3 has it" for name in sorted(set(wanted) - set(pins))]
    faults += [f"pin {name} is not a pin of release 1.3" for name in sorted(set(pins) - set(wanted))]
    for name in sorted(set(pins) & set(wanted)):
        pin, old = pins[name], wanted[name]
        for item in ("direction", "use"):
            if pin[item] != old[item]:
                faults.append(f"pin {name} has {item} {pin[item]}, release 1.3 {old[item]}")
        if pin["shapes"] == old["shapes"]:
            continue
        if len(pin["shapes"]) == len(old["shapes"]) == 1:
            new_shape, old_shape = pin["shapes"][0], old["shapes"][0]
            faults.append(f"pin {name} at {box_text(new_shape[0], new_shape[1:])} um, "
                          f"release 1.3 at {box_text(old_shape[0], old_shape[1:])} um")
            continue
        faults += [f"pin {name} lacks release 1.3's shape {box_text(shape[0], shape[1:])} um"
                   for shape in old["shapes"] if shape not in pin["shapes"]]
        faults += [f"pin {name} has the shape {box_text(shape[0], shape[1:])} um, which release 1.3 lacks"
                   for shape in pin["shapes"] if shape not in old["shapes"]]

    faults += [f"M7 obstruction {box_text('M7', box)} um of release 1.3 is missing"
               for box in reference["m7"] if box not in abstract["m7"]]
    faults += [f"M7 obstruction {box_text('M7', box)} um is not in release 1.3"
               for box in abstract["m7"] if box not in reference["m7"]]
    return faults


def write_extract(abstract, source, out):
    """The compared items as a LEF of their own."""
    lines = [HEADER.format(source), "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {abstract['macro']}",
             f"  ORIGIN {' '.join(map(text, abstract['origin']))} ;",
             f"  SIZE {' BY '.join(map(text, abstract['size']))} ;"]
    for name, pin in sorted(abstract["pins"].items()):
        lines += [f"  PIN {name}"]
        if pin["direction"]:
            lines += [f"    DIRECTION {pin['direction']} ;"]
        lines += [f"    USE {pin['use']} ;", "    PORT"]
        layer = None
        for shape in pin["shapes"]:
            if shape[0] != layer:
                layer = shape[0]
                lines += [f"      LAYER {layer} ;"]
            lines += [f"        RECT {' '.join(map(text, shape[1:]))} ;"]
        lines += ["    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M7 ;"]
    lines += [f"      RECT {' '.join(map(text, box))} ;" for box in abstract["m7"]]
    lines += ["  END", f"END {abstract['macro']}", "", "END LIBRARY"]
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    given = parser.add_mutually_exclusive_group(required=True)
    given.add_argument("--lef", help="abstract to check")
    given.add_argument("--def", dest="design", help="placed or routed DEF to check")
    given.add_argument("--extract", metavar="LEF", help="write the reference from release 1.3's LEF")
    parser.add_argument("--reference", help="release 1.3's extract, for --lef and --def")
    parser.add_argument("--source", help="what the extract's first line names as its origin, for --extract")
    parser.add_argument("--out", help="extract to write, for --extract")
    args = parser.parse_args()
    try:
        if args.extract:
            if not args.out or not args.source:
                raise Failure("--extract needs --out and --source")
            abstract = read_lef(args.extract)
            write_extract(abstract, args.source, args.out)
            print(f"abstract: {args.out}, {len(abstract['pins'])} pins and {len(abstract['m7'])} M7 obstructions "
                  f"of {args.extract}")
            return 0
        if not args.reference:
            raise Failure("no --reference")
        reference = read_lef(args.reference)
        checked = args.lef or args.design
        abstract = read_lef(args.lef) if args.lef else read_def(args.design)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"abstract: FAIL, {error}")
        return 1
    faults = compare(abstract, reference)
    for fault in faults:
        print(f"abstract: {fault}")
    if faults:
        print(f"abstract: FAIL, {checked} differs from release 1.3 in {len(faults)} {'item' if len(faults) == 1 else 'items'}")
        return 1
    print(f"abstract: PASS, {checked} has release 1.3's outline ({' by '.join(map(text, abstract['size']))} um), "
          f"its {len(abstract['pins'])} pins and its {len(abstract['m7'])} M7 obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
