#!/usr/bin/env python3
"""Splice the wiring of a metal-only ECO's routed nets into the patched layout."""

import argparse
import os
import re
import sys
from collections import Counter

KINDS = ("new", "branch", "whole")
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "NETS")
ECO_LAYERS = {"M1", "M2", "M3", "M4", "M5", "V0", "V1", "V2", "V3", "V4"}
WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT_WORDS = {"RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE",
               "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Failure(Exception):
    pass


class Layout:
    """A DEF kept as its lines, with its VIAS and NETS entries found."""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.lines = file.readlines()
        self.sections = {}
        self.find_sections()
        self.vias = self.read_entries("VIAS")
        self.nets = self.read_entries("NETS")
        self.net_order = list(self.nets)

    def find_sections(self):
        for number, line in enumerate(self.lines):
            words = line.split()
            if len(words) == 3 and words[0] in SECTIONS and words[1].isdigit() and words[2] == ";":
                if words[0] in self.sections:
                    raise Failure(f"{self.path}: two {words[0]} sections")
                self.sections[words[0]] = [number, None, int(words[1])]
            elif len(words) == 2 and words[0] == "END" and words[1] in self.sections:
                self.sections[words[1]][1] = number
        for name in SECTIONS:
            if name not in self.sections or self.sections[name][1] is None:
                raise Failure(f"{self.path}: no complete {name} section")

    def read_entries(self, section):
        first, last, count = self.sections[section]
        entries = {}
        number = first + 1
        while number < last:
            line = self.lines[number]
            if not line.startswith("    - "):
                raise Failure(f"{self.path}:{number + 1}: cannot read '{line.rstrip()}' in {section}")
            name = line.split()[1]
            start = number
            while not self.lines[number].rstrip().endswith(";"):
                number += 1
                if number >= last:
                    raise Failure(f"{self.path}: {section} entry {name} has no end")
            if name in entries:
                raise Failure(f"{self.path}: {section} holds {name} twice")
            entries[name] = (start, number + 1)
            number += 1
        if len(entries) != count:
            raise Failure(f"{self.path}: {section} says {count} entries and holds {len(entries)}")
        return entries

    def text(self, section, name):
        start, end = (self.nets if section == "NETS" else self.vias)[name]
        return "".join(self.lines[start:end])

    def section_text(self, section):
        first, last, _ = self.sections[section]
        return "".join(self.lines[first:last + 1])


def split_net(text, where):
    """Header of a net entry (up to its wiring) and its wiring elements."""
    body = text.rstrip()
    if not body.endswith(";"):
        raise Failure(f"{where}: entry does not end with ';'")
    body = body[:-1]
    found = WIRING.search(body)
    if not found:
        return body, []
    header, wiring = body[:found.start()], body[found.start():]
    elements = []
    words = wiring.split()
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            status = words[index + 1]
            index += 2
        elif words[index] == "NEW" and elements:
            status = elements[-1][0]
            index += 1
        else:
            raise Failure(f"{where}: cannot read the wiring at '{' '.join(words[index:index + 6])}'")
        element = []
        while index < len(words) and words[index] not in ("NEW", "+"):
            element.append(words[index])
            index += 1
        if not element:
            raise Failure(f"{where}: an empty wiring element")
        elements.append((status, tuple(element)))
    return header, elements


def connections(header):
    return sorted(CONNECTION.findall(header))


def element_vias(element):
    """Names of the vias in one wiring element."""
    vias = []
    words = element[1:]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            index = words.index(")", index) + 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word not in POINT_WORDS and not re.fullmatch(r"-?\d+", word):
            vias.append(word)
        index += 1
    return vias


def is_patch(element):
    return "RECT" in element and not element_vias(element)


def segment(element):
    """A plain wire of two points as (layer, axis, track, low, high), else None."""
    if len(element) != 9 or (element[1], element[4], element[5], element[8]) != ("(", ")", "(", ")"):
        return None
    try:
        x1, y1 = int(element[2]), int(element[3])
        x2 = x1 if element[6] == "*" else int(element[6])
        y2 = y1 if element[7] == "*" else int(element[7])
    except ValueError:
        return None
    if y1 == y2:
        return element[0], "x", y1, min(x1, x2), max(x1, x2)
    if x1 == x2:
        return element[0], "y", x1, min(y1, y2), max(y1, y2)
    return None


class Tracks:
    """The plain wires of a net, merged along each track of each layer."""

    def __init__(self, elements):
        spans = {}
        for element in elements:
            piece = segment(element)
            if piece:
                spans.setdefault(piece[:3], []).append(list(piece[3:]))
        self.spans = {}
        for key, intervals in spans.items():
            merged = []
            for low, high in sorted(intervals):
                if merged and low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            self.spans[key] = merged

    def covers(self, element):
        piece = segment(element)
        if not piece:
            return False
        return any(low <= piece[3] and piece[4] <= high for low, high in self.spans.get(piece[:3], ()))

    def free_parts(self, element):
        """The parts of a plain wire off these wires, as elements."""
        layer, axis, track, first, last = segment(element)
        if first == last:
            return [] if self.covers(element) else [element]
        parts = []
        start = first
        for low, high in self.spans.get((layer, axis, track), ()):
            if high <= start or low >= last:
                continue
            if low > start:
                parts.append((start, low))
            start = max(start, high)
        if start < last:
            parts.append((start, last))
        if parts == [(first, last)]:
            return [element]
        if axis == "x":
            return [(layer, "(", str(low), str(track), ")", "(", str(high), "*", ")") for low, high in parts]
        return [(layer, "(", str(track), str(low), ")", "(", "*", str(high), ")") for low, high in parts]


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = set()
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    vias[name].add(words[1])
    if not vias:
        raise Failure(f"no VIA definitions in {', '.join(paths)}")
    return vias


def def_via_layers(text):
    words = text.split()
    layers = set()
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.update(words[index + 1:index + 4])
        elif word == "RECT" and index + 1 < len(words):
            layers.add(words[index + 1])
    if not layers:
        raise Failure(f"cannot read the layers of via '{words[1]}'")
    return layers


def read_route_nets(path):
    kinds = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[1] not in KINDS:
                raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if words[0] in kinds:
                raise Failure(f"{path}:{number}: {words[0]} listed twice")
            kinds[words[0]] = words[1]
    if not kinds:
        raise Failure(f"{path} lists no nets")
    return kinds


def render(start, elements, status=None):
    """Net entry text: its start, the old entry or the header, then the elements."""
    text = start.rstrip() + "\n"
    for element_status, element in elements:
        lead = "NEW" if element_status == status else f"+ {element_status}"
        text += f"      {lead} {' '.join(element)}\n"
        status = element_status
    return text.rstrip("\n") + " ;\n"


def old_wiring_end(text):
    """A routed net entry without its closing ';'."""
    return text.rstrip()[:-1].rstrip() + "\n"


def splice(patched, routed, kinds, lef_vias):
    faults = []
    notes = []

    # The routing session must leave cells, ports and held nets as they are
    for section in ("COMPONENTS", "PINS"):
        if patched.section_text(section) != routed.section_text(section):
            faults.append(f"the {section} section of the routed layout differs from the patched one")
    for name in routed.net_order:
        if name not in kinds and split_net(routed.text("NETS", name), f"{routed.path} net {name}")[1]:
            faults.append(f"held net {name} has regular wiring in the routed layout")
    missing = [name for name in kinds if name not in patched.nets or name not in routed.nets]
    if missing:
        raise Failure(f"listed nets missing from a layout: {', '.join(missing)}")

    via_layers = dict(lef_vias)
    for name in patched.vias:
        via_layers[name] = def_via_layers(patched.text("VIAS", name))
    new_vias = {}
    replaced = {}
    summary = []
    for name, kind in kinds.items():
        old_text = patched.text("NETS", name)
        header, old = split_net(old_text, f"{patched.path} net {name}")
        routed_header, wiring = split_net(routed.text("NETS", name), f"{routed.path} net {name}")
        if connections(header) != connections(routed_header):
            faults.append(f"{name}: the routed layout has other pins on the net")
        if kind != "branch" and old:
            faults.append(f"{name}: a {kind} net still has wiring in the patched layout")
        if kind == "branch" and not old:
            faults.append(f"{name}: a branch net without wiring in the patched layout")

        # Elements that the router added, and old ones that it dropped. The
        # router may split or lengthen an old wire where a branch meets it.
        # Only the part of such a wire off the old wiring is added, so that
        # no metal is doubled.
        remaining = Counter(element for _, element in old)
        old_tracks = Tracks(element for _, element in old)
        routed_tracks = Tracks(element for _, element in wiring)
        added = []
        trimmed = 0
        for status, element in wiring:
            if remaining[element]:
                remaining[element] -= 1
            elif segment(element):
                parts = old_tracks.free_parts(element)
                if parts != [element]:
                    trimmed += 1
                added.extend((status, part) for part in parts)
            else:
                added.append((status, element))
        dropped = [element for element in remaining.elements() if not routed_tracks.covers(element)]
        moved = [element for element in dropped if not is_patch(element)]
        if moved:
            faults.append(f"{name}: the router moved old wiring ({len(moved)} of {len(old)} elements), first '{' '.join(moved[0])}'")
        if dropped and not moved:
            notes.append(f"{name}: old patches that the router dropped, kept as they were: {len(dropped)}")
        if trimmed:
            notes.append(f"{name}: new wires that lie partly or wholly on old ones, cut to their new parts: {trimmed}")
        if not added and len(connections(header)) > 1:
            faults.append(f"{name}: the router added no wiring")

        # Layers and vias of the new wiring
        layers = set()
        for _, element in added:
            layers.add(element[0])
            for via in element_vias(element):
                if via not in via_layers:
                    if via not in routed.vias:
                        faults.append(f"{name}: via {via} is defined nowhere")
                        continue
                    new_vias[via] = routed.text("VIAS", via)
                    via_layers[via] = def_via_layers(new_vias[via])
                elif via in patched.vias and via in routed.vias and patched.text("VIAS", via) != routed.text("VIAS", via):
                    faults.append(f"via {via} has two definitions")
                layers.update(via_layers.get(via, ()))
        above = sorted(layers - ECO_LAYERS)
        if above:
            faults.append(f"{name}: new wiring on {', '.join(above)}")

        if kind == "branch":
            replaced[name] = render(old_wiring_end(old_text), added, old[-1][0] if old else None)
        else:
            replaced[name] = render(header, added)
        summary.append((name, kind, len(old), len(added), sorted(layer for layer in layers if layer.startswith("M"))))
    return replaced, new_vias, summary, faults, notes


def write_layout(patched, replaced, new_vias, path):
    vias_first, vias_last, vias_count = patched.sections["VIAS"]
    starts = {patched.nets[name][0]: name for name in replaced}
    with open(path, "w") as out:
        number = 0
        while number < len(patched.lines):
            if number == vias_first and new_vias:
                out.write(f"VIAS {vias_count + len(new_vias)} ;\n")
            elif number == vias_last and new_vias:
                for text in new_vias.values():
                    out.write(text)
                out.write(patched.lines[number])
            elif number in starts:
                name = starts[number]
                out.write(replaced[name])
                number = patched.nets[name][1]
                continue
            else:
                out.write(patched.lines[number])
            number += 1


def verify(patched, path, kinds, new_vias):
    """Reads the spliced layout back and holds it to the patched one."""
    spliced = Layout(path)
    faults = []
    if spliced.net_order != patched.net_order:
        faults.append("the spliced layout holds other nets, or in another order")
    changed = [name for name in patched.net_order
               if name not in kinds and spliced.text("NETS", name) != patched.text("NETS", name)]
    if changed:
        faults.append(f"{len(changed)} held nets differ from the patched layout, first {changed[0]}")
    for name, kind in kinds.items():
        if kind == "branch":
            if not spliced.text("NETS", name).startswith(old_wiring_end(patched.text("NETS", name))):
                faults.append(f"{name}: the old wiring of the branch net is not kept as it was")
    for name in patched.vias:
        if spliced.text("VIAS", name) != patched.text("VIAS", name):
            faults.append(f"via {name} differs from the patched layout")
    if set(spliced.vias) - set(patched.vias) != set(new_vias):
        faults.append("the spliced VIAS section holds other new vias than the router made")
    outside = [(0, patched.sections["VIAS"][0]), (patched.sections["VIAS"][1] + 1, patched.sections["NETS"][0]),
               (patched.sections["NETS"][1] + 1, len(patched.lines))]
    spliced_outside = [(0, spliced.sections["VIAS"][0]), (spliced.sections["VIAS"][1] + 1, spliced.sections["NETS"][0]),
                       (spliced.sections["NETS"][1] + 1, len(spliced.lines))]
    for (first, last), (other_first, other_last) in zip(outside, spliced_outside):
        if patched.lines[first:last] != spliced.lines[other_first:other_last]:
            faults.append(f"the spliced layout differs from the patched one outside VIAS and NETS near line {first + 1}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="patched layout, DEF")
    parser.add_argument("--routed", required=True, help="layout of the routing session, DEF")
    parser.add_argument("--nets", required=True, help="routed nets, one '<net> new|branch|whole' a line")
    parser.add_argument("--lef", required=True, action="append", help="technology LEF with the via definitions")
    parser.add_argument("--out", required=True, help="spliced layout, DEF")
    arguments = parser.parse_args()

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    partial = arguments.out + ".partial"
    try:
        kinds = read_route_nets(arguments.nets)
        lef_vias = read_lef_vias(arguments.lef)
        patched = Layout(arguments.patched)
        routed = Layout(arguments.routed)
        replaced, new_vias, summary, faults, notes = splice(patched, routed, kinds, lef_vias)
        if not faults:
            write_layout(patched, replaced, new_vias, partial)
            faults = verify(patched, partial, kinds, new_vias)
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"eco_splice: FAIL cannot splice: {error}")
        return 1

    for name, kind, old, added, layers in summary:
        print(f"eco_splice: {name} ({kind}) keeps {old} and gains {added} wiring elements on {' '.join(layers) or 'no layer'}")
    for note in notes:
        print(f"eco_splice: {note}")
    if faults:
        for fault in faults:
            print(f"eco_splice: FAIL {fault}")
        if os.path.exists(partial):
            os.remove(partial)
        return 1
    os.replace(partial, arguments.out)
    held = len(patched.net_order) - len(kinds)
    print(f"eco_splice: {len(kinds)} nets spliced, {len(new_vias)} vias added, {held} held nets unchanged")
    print(f"eco_splice: PASS {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
