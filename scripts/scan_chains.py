#!/usr/bin/env python3
"""Expected length, polarity and clock of each scan chain, for the scan flush bench."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from spares import SPARE, Failure, read_taken, taken_faults

CHAINS = 8
CLOCKS = ("clk_core", "clk_word", "clk_ring")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")


def pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    text = Path(path).read_text()
    masters, pins, loads, aliases = {}, {}, defaultdict(list), defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        name = name.strip()
        masters[name] = master
        pins[name] = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins[name].items():
            loads[net].append((name, pin))
    for target, source in ASSIGN.findall(text):
        aliases[source.strip()].append(target.strip())
    if not masters:
        raise Failure(f"{path}: no cell instances found")
    return masters, pins, loads, aliases


def list_chains(path):
    """Length and clock of each chain in the list written at stitching."""
    lengths, clocks = defaultdict(int), {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or words[1] not in CLOCKS:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        index = int(words[0])
        if clocks.setdefault(index, words[1]) != words[1]:
            raise Failure(f"{path}:{number}: chain {index} on {words[1]} after {clocks[index]}")
        lengths[index] += 1
    if sorted(lengths) != list(range(CHAINS)):
        raise Failure(f"{path}: chains {sorted(lengths)} listed, wanted 0 to {CHAINS - 1}")
    return lengths, clocks


def trace(index, masters, pins, loads, aliases, directions):
    """Follows chain index from its scan_in port to its scan_out port.

    Returns the scan flops on the way and whether the path inverts, counting
    the flops (SDFH drives only QN) and any inverters between them.
    """
    net, inverted, flops = f"scan_in[{index}]", 0, []
    goal = f"scan_out[{index}]"
    while True:
        found, reached, waiting, seen = [], False, [(net, inverted)], set()
        while waiting:
            current, parity = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == goal:
                reached = True
            waiting.extend((alias, parity) for alias in aliases.get(current, []))
            for instance, pin in loads.get(current, []):
                master = masters[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, parity))
                    continue
                repeater = BUFFER.match(master) or INVERTER.match(master)
                if not repeater or directions.get(master, {}).get(pin) != "INPUT":
                    continue
                outputs = [p for p, d in directions[master].items() if d == "OUTPUT"]
                if len(outputs) != 1 or outputs[0] not in pins[instance]:
                    continue
                waiting.append((pins[instance][outputs[0]], parity ^ bool(INVERTER.match(master))))
        if not found and reached:
            return flops, inverted
        if len(found) != 1:
            where = "scan_in" if not flops else f"flop {len(flops)}"
            raise Failure(f"chain {index}: {len(found)} scan inputs follow {where}, port reached: {reached}")
        flop, inverted = found[0]
        flops.append(flop)
        if len(flops) > len(masters):
            raise Failure(f"chain {index} loops")
        net = pins[flop].get("QN")
        if net is None:
            raise Failure(f"chain {index}: {flop} has no QN connection")
        inverted ^= 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed or routed netlist")
    parser.add_argument("--chains", required=True, help="chain list written at stitching, or by an ECO")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="table for the bench: chain, length, inverting, clock")
    parser.add_argument("--taken", help="spares taken by an ECO: spare and description name a line")
    arguments = parser.parse_args()

    try:
        platform = Path(arguments.platform)
        lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_*.lef"))
        if not lefs:
            raise Failure(f"no cell LEF under {platform}/lef")
        directions = pin_directions(lefs)
        lengths, clocks = list_chains(arguments.chains)
        masters, pins, loads, aliases = read_netlist(arguments.netlist)
        taken = read_taken(arguments.taken) if arguments.taken else {}
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"scan_chains: cannot read the inputs: {error}")
        return 1

    # A chain that cannot be traced gets polarity -1, which the bench fails
    # after it has shown what the simulation saw.
    rows = []
    traced_flops = set()
    on_chains = 0
    for index in range(CHAINS):
        try:
            flops, inverted = trace(index, masters, pins, loads, aliases, directions)
            traced_flops.update(flops)
            on_chains += len(flops)
            note = "" if len(flops) == lengths[index] else f", the netlist holds {len(flops)}"
            print(f"scan_chains: chain {index} on {clocks[index]} lists {lengths[index]} flops{note}, "
                  f"{'inverting' if inverted else 'not inverting'}")
            rows.append(f"{index} {lengths[index]} {int(inverted)} {clocks[index]}")
        except Failure as error:
            print(f"scan_chains: {error}")
            rows.append(f"{index} {lengths[index]} -1 {clocks[index]}")
    print(f"scan_chains: longest chain {max(lengths.values())} flops")

    # Spare flops belong on no chain, so they are left out of the count by
    # name, except those that an ECO took, which must be on one.
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    taken_flops = {name for name in taken if name in scan_flops and SPARE.fullmatch(name)}
    spares = {name for name in scan_flops if name.startswith("spare_")} - taken_flops
    faults = taken_faults(masters, taken)
    stitched = sorted(traced_flops & spares)
    if stitched:
        faults.append(f"{len(stitched)} spare flops on a chain, first {stitched[0]}, connected but not listed as taken")
    faults += [f"{flop}, listed as taken for {taken[flop]}, is on no chain" for flop in sorted(taken_flops - traced_flops)]
    print(f"scan_chains: {on_chains} of {len(scan_flops) - len(spares)} scan flops traced on the chains, "
          f"{len(spares)} spare flops left out" + (f", {len(taken_flops)} taken" if arguments.taken else ""))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(rows) + "\n")
    for fault in faults:
        print(f"scan_chains: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
