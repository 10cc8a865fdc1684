#!/usr/bin/env python3
"""Hold a placed DEF of dsfec to its floorplan and scan targets."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from spares import DOMAINS, SPARE, Failure, read_taken, taken_faults

SRAM = "fakeram_32x46"
SIDES = {
    "west": re.compile(r"(clk_word|rst_word_n|dsp_\w+)$"),
    "east": re.compile(r"fs_\w+$"),
    "north": re.compile(r"(clk_ring|rst_ring_n|ring_\w+)$"),
    "south": re.compile(r"(clk_core|rst_core_n|scan_\w+)$"),
}
CHAIN_CLOCKS = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core", 4: "clk_core",
                5: "clk_word", 6: "clk_word", 7: "clk_ring"}
CHAIN_SETTINGS = {"core_chains": "clk_core", "word_chains": "clk_word", "ring_chains": "clk_ring"}
# The clk_core and clk_word flops share their seven chains evenly; the
# longest chain may exceed that even share by this much.
CHAIN_SPREAD = 1.05
FIRST_STAGE = re.compile(r"\.stage1(\\?\[\d+\\?\])?\$")
# Repair may rebuffer a chain link with buffers or inverter pairs, clock
# inverters among them.
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")

# Cells, scan and SRAMs of the RTL freeze's netlist, in um2 (runs/rtl_freeze.rst)
FREEZE_AREA_UM2 = 5559.0 + 356.0 + 545.0


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def number(table, key):
    try:
        value = table[key]
        share = re.fullmatch(r"\[expr \{([\d.]+) / ([\d.]+)\}\]", value)
        return float(share.group(1)) / float(share.group(2)) if share else float(value)
    except (KeyError, ValueError) as error:
        raise Failure(f"setting {key} missing or not a number: {error}")


def record(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            found[words[0]] = words[1:]
    return found


def lef_pins(paths):
    """Pin directions and sizes of the cells in the LEF files."""
    directions, sizes = {}, {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions, sizes


def read_def(path):
    text = Path(path).read_text()
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [], "tracks": defaultdict(list)}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    layout["dbu"] = int(units.group(1))
    layout["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        layout["rows"].append((x, y, x + count * step))
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        layout["tracks"][(layer, axis)].append((int(start), int(count), int(step)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        layout["components"][name] = {
            "master": master,
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no PINS section")
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        special = "+ SPECIAL" in entry
        layout["pins"][name] = {"place": (int(place.group(2)), int(place.group(3))) if place else None,
                                "layers": layers, "special": special}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"- (\S+)(.*)", entry, re.S)
        if match:
            layout["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            match = re.search(r"- (LAYER (\w+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                kind = match.group(2) or "PLACEMENT"
                box = tuple(int(value) for value in match.groups()[3:])
                layout["blockages"].append((kind, match.group(3).strip(), box))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    layout["straps"] = []
    layout["m7_pads"] = []
    pads = via_pads(text, "M7")
    if section:
        for net in re.finditer(r"- (\w+) .*?(?=\n    - |\Z)", section.group(1), re.S):
            for match in re.finditer(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                                     net.group(0)):
                width, x = int(match.group(1)), int(match.group(2))
                layout["straps"].append((net.group(1), x - width // 2, x + width // 2))
            for match in re.finditer(r"\( (-?\d+) (-?\d+) \) (\S+)", net.group(0)):
                if match.group(3) in pads:
                    x = int(match.group(1))
                    left, right = pads[match.group(3)]
                    layout["m7_pads"].append((net.group(1), x + left, x + right))
    return layout


def via_pads(text, layer):
    """Horizontal extent of each via's pad on a layer, from the DEF's VIAS section."""
    pads = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return pads
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        rects = [(int(x1), int(x2)) for x1, _, x2, _ in
                 re.findall(rf"\+ RECT {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
        if rects:
            pads[name.group(1)] = (min(box[0] for box in rects), max(box[1] for box in rects))
        elif layers and layer in layers.groups():
            cut = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", entry).groups()]
            spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", entry).groups()]
            enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            columns = int(rowcol.group(2)) if rowcol else 1
            if re.search(r"\+ (OFFSET|ORIGIN)", entry):
                raise Failure(f"via {name.group(1)} has an offset or origin, which this check does not read")
            half = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
            side = enclosure[0] if layer == layers.group(1) else enclosure[2]
            pads[name.group(1)] = (-half - side, half + side)
    return pads


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        raise Failure("the DEF has no rows")
    height = min(y2 - y1 for y1, y2 in zip(sorted({row[1] for row in rows}), sorted({row[1] for row in rows})[1:]))
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


def check_outline(layout, plan, config, report):
    dbu = layout["dbu"]
    x1, y1, x2, y2 = core_box(layout)
    width, height = (x2 - x1) / dbu, (y2 - y1) / dbu
    aspect = width / height
    target_aspect = number(config, "aspect_width_over_height")
    report("aspect", abs(aspect - target_aspect) <= 0.01, f"core {width:.2f} x {height:.2f} um, {aspect:.3f}:1 (target {target_aspect}:1)")

    try:
        needed = sum(float(plan[key][0]) for key in ("cell_area", "scan_cost", "macro_area"))
        planned = float(plan["core_width"][0]) * float(plan["core_height"][0])
    except (KeyError, ValueError) as error:
        raise Failure(f"floorplan record incomplete: {error}")
    # The outline was sized at the target utilization from the RTL freeze's
    # netlist and is fixed from then on, so the frozen core must hold that
    # netlist at the target, and the layout must have the frozen core. A
    # later netlist's own starting utilization is only reported.
    target = number(config, "target_utilization")
    frozen_width, frozen_height = number(config, "frozen_core_width"), number(config, "frozen_core_height")
    at_freeze = FREEZE_AREA_UM2 / (frozen_width * frozen_height)
    frozen = abs(width - frozen_width) < 0.005 and abs(height - frozen_height) < 0.005
    report("utilization", abs(at_freeze - target) <= 0.01 and frozen and abs(planned - width * height) < 1.0,
           f"core {'=' if frozen else '!='} the frozen {frozen_width:.3f} x {frozen_height:.3f} um, "
           f"{100 * at_freeze:.1f}% at the RTL freeze from {FREEZE_AREA_UM2:.0f} um2 (target {100 * target:.0f}%), "
           f"{100 * needed / (width * height):.1f}% now from {needed:.0f} um2 of cells, scan and SRAMs")


def check_placed_area(layout, sizes, report):
    dbu = layout["dbu"]
    x1, y1, x2, y2 = core_box(layout)
    area = 0.0
    missing = set()
    for component in layout["components"].values():
        # Fillers of a routed layout take up the rest of the rows.
        if component["master"].startswith("FILLER"):
            continue
        if component["master"] in sizes:
            width, height = sizes[component["master"]]
            area += width * height
        else:
            missing.add(component["master"])
    if missing:
        raise Failure(f"no LEF size for {sorted(missing)[:3]}")
    share = area / ((x2 - x1) * (y2 - y1) / dbu / dbu)
    report("placed", share < 0.70, f"{100 * share:.1f}% of the core is cells, taps and SRAMs after placement")


def sram_edges(layout, sizes):
    dbu = layout["dbu"]
    width, height = (value * dbu for value in sizes[SRAM])
    found = []
    for name, component in layout["components"].items():
        if component["master"] != SRAM:
            continue
        if not component["place"]:
            raise Failure(f"{name} is not placed")
        x, y, orientation = component["place"]
        # The kit's pins sit on the macro's own west edge.
        pin_edge = {"N": x, "FS": x, "FN": x + width, "S": x + width}.get(orientation)
        if pin_edge is None:
            raise Failure(f"{name} has orientation {orientation}, which turns its pin edge off the vertical")
        found.append((name, x, y, x + width, y + height, pin_edge, component["halo"]))
    return found


def check_macros(layout, sizes, config, report):
    dbu = layout["dbu"]
    macros = sram_edges(layout, sizes)
    report("macros", len(macros) == 8, f"{len(macros)} {SRAM} placed")
    if not macros:
        return
    left = min(macro[1] for macro in macros)
    right = max(macro[3] for macro in macros)
    middle = (left + right) / 2
    away = [macro[0] for macro in macros if (macro[5] == macro[3]) != (macro[1] < middle)]
    west = [macro for macro in macros if macro[1] < middle]
    east = [macro for macro in macros if macro[1] >= middle]
    channel = (min(macro[1] for macro in east) - max(macro[3] for macro in west)) / dbu if west and east else 0.0
    target = number(config, "bank_channel")
    report("orientation", not away and len(west) == len(east) == 4,
           f"{len(west)} west and {len(east)} east, " + (f"pin edges of {', '.join(away)} away from the channel" if away
                                                        else f"pin edges facing a {channel:.2f} um channel"))
    report("channel", abs(channel - target) <= 1.0, f"channel {channel:.2f} um (target {target} um)")
    share = ((left + right) / 2 - layout["die"][0]) / (layout["die"][2] - layout["die"][0])
    report("bank", abs(share - number(config, "bank_x_share")) <= 0.05, f"bank centre at {100 * share:.0f}% of the width")

    halo = round(number(config, "macro_halo") * dbu)
    haloed = [macro for macro in macros if macro[6] and min(macro[6]) >= halo]
    rows = layout["rows"]
    row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda row: row[1]), sorted(rows, key=lambda row: row[1])[1:])
                     if b[1] > a[1])
    crossed = [macro[0] for macro in macros for x1, y1, x2 in rows
               if x1 < macro[3] + halo and macro[1] - halo < x2 and y1 < macro[4] + halo and macro[2] - halo < y1 + row_height]
    report("keep-outs", len(haloed) == len(macros) and not crossed,
           f"{len(haloed)} of {len(macros)} macros with a halo of {halo / dbu} um or more, "
           + (f"rows inside the halo of {sorted(set(crossed))[:3]}" if crossed else "no row inside a halo"))


def check_pins(layout, config, report):
    x1, y1, x2, y2 = layout["die"]
    faults, order = [], defaultdict(list)
    signal = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    for name, pin in signal.items():
        if not pin["place"]:
            faults.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        side = "west" if x <= x1 + 100 else "east" if x >= x2 - 100 else "south" if y <= y1 + 100 else "north" if y >= y2 - 100 else None
        wanted = [edge for edge, pattern in SIDES.items() if pattern.match(name.split("[")[0])]
        if side is None or wanted != [side]:
            faults.append(f"{name} on {side}, wanted {wanted}")
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bus:
            order[bus.group(1)].append((int(bus.group(2)), x if side in ("north", "south") else y))
        for layer in pin["layers"]:
            if int(layer[1:]) > 7:
                faults.append(f"{name} on {layer}")
    for bus, bits in order.items():
        places = [place for _, place in sorted(bits)]
        if places != sorted(places) and places != sorted(places, reverse=True):
            faults.append(f"{bus} bits out of order")
    report("pins", not faults and len(signal) == 127, f"{len(signal)} signal pins on their edges, in order" if not faults else "; ".join(faults[:5]))


def check_layers(layout, config, report):
    dbu = layout["dbu"]
    faults = []
    for key in ("signal_layers", "clock_layers"):
        match = re.fullmatch(r"M(\d)-M(\d)", config.get(key, ""))
        if not match or int(match.group(2)) > 7:
            faults.append(f"{key} is {config.get(key)}")
    report("layers", not faults, "signal and clock layers end at M7" if not faults else "; ".join(faults))

    tracks = layout["tracks"].get(("M7", "X"))
    if not tracks:
        raise Failure("no vertical M7 tracks in the DEF")
    centres = [start + step * i for start, count, step in tracks for i in range(count)]
    stripes = [box for kind, _, box in layout["blockages"] if kind == "M7"]
    die = layout["die"]
    full = [box for box in stripes if box[1] <= die[1] and box[3] >= die[3]]
    covered = sum(1 for x in centres if any(box[0] <= x <= box[2] for box in full))
    share = covered / len(centres)
    wanted = number(config, "m7_reserved_share")
    report("m7", share >= wanted - 0.005 and len(full) == len(stripes) and stripes,
           f"{covered} of {len(centres)} M7 tracks ({100 * share:.1f}%) under {len(stripes)} full-height stripes (target {100 * wanted:.1f}%)")

    straps = layout["straps"]
    pads = layout["m7_pads"]
    over = [(net, left, right) for net, left, right in pads if any(box[0] < right and left < box[2] for box in full)]
    report("columns", bool(straps) and bool(pads) and not over,
           f"{len(straps)} M9 straps, {len(pads)} grid vias on M7, {len(over)} of them inside a stripe")


def chain_list(path):
    """Flops of each chain in scan order, from a list of chain, clock and flop a line."""
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit():
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        chains[int(words[0])].append(words[2])
    return chains


def chain_settings(config):
    """Clock of each chain as the flow's settings give it."""
    found = {}
    for key, clock in CHAIN_SETTINGS.items():
        value = re.fullmatch(r"\{([\d ]*)\}|(\d+)", config.get(key, ""))
        if not value:
            raise Failure(f"setting {key} missing or not a list of chain numbers")
        for index in (value.group(1) or value.group(2)).split():
            if int(index) in found:
                raise Failure(f"chain {index} set for both {found[int(index)]} and {clock}")
            found[int(index)] = clock
    return found


def check_chains(layout, directions, config, report, taken=None, listed=None):
    components, nets = layout["components"], layout["nets"]
    taken = taken or {}
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net

    def loads(net, pin_name):
        """Pins of that name reached from the net through repeaters, and ports."""
        found, ports, waiting, seen = [], [], [net], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                    continue
                master = components.get(instance, {}).get("master", "")
                if pin == pin_name:
                    found.append(instance)
                elif REPEATER.match(master) and directions.get(master, {}).get(pin) == "INPUT":
                    output = next((p for p, d in directions[master].items() if d == "OUTPUT"), None)
                    if (instance, output) in net_of:
                        waiting.append(net_of[(instance, output)])
        return found, ports

    def clock_of(instance):
        """Clock port behind a flop's clock pin, through buffers, inverters and clock gates."""
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for member, pin in nets[net]:
                if member == "PIN":
                    return pin
            driver = next((member for member, pin in nets[net]
                           if directions.get(components.get(member, {}).get("master", ""), {}).get(pin) == "OUTPUT"), None)
            if driver is None:
                return None
            master = components[driver]["master"]
            source = "CLK" if master.startswith("ICG") else next((p for p, d in directions[master].items() if d == "INPUT"), None)
            net = net_of.get((driver, source))
        return None

    # Spare flops belong on no chain, so they are left out by name, except
    # those that an ECO took, which are registers like any other.
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    faults = taken_faults(components, taken)
    taken_flops = {name for name in taken if name in flops and SPARE.fullmatch(name)}
    spare_flops = {name for name in flops if name.startswith("spare_")} - taken_flops
    scan_flops = flops - spare_flops
    chains = {}
    for index in range(8):
        start = f"scan_in[{index}]"
        net = next((name for name, members in nets.items() if ("PIN", start) in members), None)
        if net is None:
            faults.append(f"{start} drives nothing")
            continue
        chain = []
        while True:
            found, ports = loads(net, "SI")
            if f"scan_out[{index}]" in ports and not found:
                break
            if len(found) != 1:
                faults.append(f"chain {index} forks or stops after {len(chain)} flops ({len(found)} scan inputs, ports {ports})")
                break
            chain.append(found[0])
            if len(chain) > len(scan_flops):
                faults.append(f"chain {index} loops")
                break
            net = net_of.get((found[0], "QN"))
            if net is None:
                faults.append(f"chain {index} ends open at {found[0]}")
                break
        chains[index] = chain

    for index, chain in chains.items():
        clocks = {clock_of(flop) for flop in chain}
        if clocks != {CHAIN_CLOCKS[index]}:
            faults.append(f"chain {index} on clocks {sorted(map(str, clocks))}, wanted {CHAIN_CLOCKS[index]}")
        if chain and FIRST_STAGE.search(chain[-1]):
            faults.append(f"chain {index} ends on synchronizer first stage {chain[-1]}")
    stitched = set().union(*chains.values()) if chains else set()
    chained = sum(map(len, chains.values()))
    spares_stitched = stitched & spare_flops
    if spares_stitched:
        faults.append(f"{len(spares_stitched)} spare flops on a chain, first {sorted(spares_stitched)[0]}, "
                      "connected but not listed as taken")
        stitched -= spares_stitched
        chained -= len(spares_stitched)
    for flop in sorted(taken_flops):
        if flop not in stitched:
            faults.append(f"{flop}, listed as taken for {taken[flop]}, is on no chain")
        wanted = DOMAINS[SPARE.fullmatch(flop).group(1)]
        if clock_of(flop) != wanted:
            faults.append(f"{flop}, listed as taken for {taken[flop]}, is clocked by {clock_of(flop)}, wanted {wanted}")
    if listed is not None:
        for index in range(8):
            layout_chain, listed_chain = chains.get(index, []), listed.get(index, [])
            differ = next((position for position, (a, b) in enumerate(zip(layout_chain, listed_chain)) if a != b),
                          None if len(layout_chain) == len(listed_chain) else min(len(layout_chain), len(listed_chain)))
            if differ is not None:
                faults.append(f"chain {index} of the chain list holds {len(listed_chain)} flops against "
                              f"{len(layout_chain)} in the layout, first different at flop {differ}")
    if stitched != scan_flops or chained != len(scan_flops):
        faults.append(f"{len(scan_flops - stitched)} scan flops on no chain, {chained - len(stitched)} on two")
    for clock in sorted(set(CHAIN_CLOCKS.values())):
        sizes = [len(chains.get(index, [])) for index, owner in CHAIN_CLOCKS.items() if owner == clock]
        if max(sizes) - min(sizes) > 1:
            faults.append(f"{clock} chains of {min(sizes)} to {max(sizes)} flops")
    shared = [index for index, owner in CHAIN_CLOCKS.items() if owner in ("clk_core", "clk_word")]
    even = math.ceil(sum(len(chains.get(index, [])) for index in shared) / len(shared))
    longest = max(len(chain) for chain in chains.values()) if chains else 0
    if longest > CHAIN_SPREAD * even:
        faults.append(f"longest chain {longest} flops, more than {CHAIN_SPREAD:.2f} times the even share of {even}")
    settings = chain_settings(config)
    if settings != CHAIN_CLOCKS:
        faults.append(f"the flow's settings give chains {dict(sorted(settings.items()))}")
    lengths = ", ".join(str(len(chains.get(index, []))) for index in range(8))
    report("chains", not faults, f"8 chains of {lengths} flops, one clock each, longest {longest} (even share {even}), "
           f"{len(spare_flops)} spare flops left out"
           + (f", {len(taken_flops)} taken on a chain" if taken else "")
           + (", as the chain list gives them" if listed is not None else "")
           if not faults else "; ".join(faults[:4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--record", required=True, help="floorplan record of the flow")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--chains", help="chain list to compare with the chains traced in the DEF")
    parser.add_argument("--taken", help="spares taken by an ECO: spare and description name a line")
    arguments = parser.parse_args()

    results = []

    def report(name, passed, text):
        results.append(bool(passed))
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {text}")

    try:
        platform = Path(arguments.platform)
        lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_*.lef")) + [platform / f"lef/{SRAM}.lef"]
        directions, sizes = lef_pins(lefs)
        if SRAM not in sizes:
            raise Failure(f"no LEF for {SRAM} under {platform}")
        layout = read_def(arguments.layout)
        config = settings(arguments.config)
        plan = record(arguments.record)
        taken = read_taken(arguments.taken) if arguments.taken else None
        listed = chain_list(arguments.chains) if arguments.chains else None
        check_outline(layout, plan, config, report)
        check_placed_area(layout, sizes, report)
        check_macros(layout, sizes, config, report)
        check_pins(layout, config, report)
        check_layers(layout, config, report)
        check_chains(layout, directions, config, report, taken, listed)
    except (Failure, OSError, ValueError, KeyError, ZeroDivisionError) as error:
        print(f"check_floorplan: FAIL cannot check: {error}")
        return 1
    failed = results.count(False)
    print(f"check_floorplan: {'PASS' if not failed else 'FAIL'}, {len(results) - failed} of {len(results)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
