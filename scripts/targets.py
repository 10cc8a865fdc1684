#!/usr/bin/env python3
"""The specification's targets that sign-off does not measure, and the hold floor of the routed block."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# The specification's targets
SLVT_SHARE_MAX = 0.35
# The outline was sized at 52% starting utilization at the RTL freeze and is
# fixed from then on (runs/rtl_freeze.rst), so a later netlist is held to
# that outline, and its own starting utilization is only reported.
FROZEN_CORE_UM = (140.994, 88.020)
FROZEN_CORE_TOLERANCE_UM = 0.005
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
M7_RESERVED_MIN = 1.0 / 3.0

# Hold slack that every path of the routed block keeps at FF, in ps. It leaves
# room for the few ps that a block's hold loses in flat timing at the top.
HOLD_FLOOR_PS = 10.0
HOLD_CORNER = "FF"
TIMING_TIMEOUT_S = 1800
WORST_PATH = re.compile(r"^worst hold (-?\d+(?:\.\d+)?) (\S+) (\S+)$", re.M)

INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
# Physical cells carry no logic and are not counted as cells.
PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:])
                macro = None
    return classes


def slvt_share(netlist, classes):
    masters = [master for master in INSTANCE.findall(read_text(netlist)) if master not in KEYWORDS]
    if not masters:
        raise Unreadable(f"{netlist}: no cell instances")
    unknown = sorted({master for master in masters if master not in classes})
    if unknown:
        raise Unreadable(f"{netlist}: no LEF for {', '.join(unknown[:3])}")
    cells = [master for master in masters if classes[master].startswith("CORE") and classes[master] not in PHYSICAL]
    if not cells:
        raise Unreadable(f"{netlist}: no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return slvt / len(cells), f"{slvt} of {len(cells)} standard cells are SLVT"


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not units or not die or not rows:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or ROW statements")
    layout = {"dbu": int(units.group(1)), "die": tuple(int(value) for value in die.groups())}
    layout["rows"] = [tuple(int(value) for value in row) for row in rows]
    layout["tracks"] = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;", text, re.M):
        layout["tracks"][(layer, axis)].append((int(start), int(count), int(step)))
    layout["blockages"] = defaultdict(list)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            layer = re.search(r"- LAYER (\w+)", statement)
            rectangle = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if layer and rectangle:
                layout["blockages"][layer.group(1)].append(tuple(int(value) for value in rectangle.groups()))
    return layout


def core_size(layout):
    """Width and height of the core in um, from the rows."""
    dbu = layout["dbu"]
    left = min(row[0] for row in layout["rows"])
    right = max(row[0] + row[2] * row[4] for row in layout["rows"])
    bottoms = sorted({row[1] for row in layout["rows"]})
    if len(bottoms) < 2:
        raise Unreadable("fewer than two rows")
    row_height = min(upper - lower for lower, upper in zip(bottoms, bottoms[1:]))
    return (right - left) / dbu, (bottoms[-1] + row_height - bottoms[0]) / dbu


def read_record(path):
    record = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2:
            record[words[0]] = words[1:]
    try:
        area = sum(float(record[key][0]) for key in ("cell_area", "scan_cost", "macro_area"))
        return area, float(record["core_width"][0]), float(record["core_height"][0])
    except (KeyError, ValueError) as error:
        raise Unreadable(f"{path}: floorplan record incomplete: {error}")


def utilization(record_path, layout):
    area, width, height = read_record(record_path)
    core_width, core_height = core_size(layout)
    if abs(core_width - width) > 0.01 or abs(core_height - height) > 0.01:
        raise Unreadable(f"the layout's core is {core_width:.3f} x {core_height:.3f} um, "
                         f"the floorplan record's {width:.3f} x {height:.3f} um")
    return area / (width * height), f"{area:.1f} um2 in {width:.3f} x {height:.3f} um"


def layer_rules(tech_lef, name):
    block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", read_text(tech_lef), re.M | re.S)
    if not block:
        raise Unreadable(f"{tech_lef}: no layer {name}")
    rules = {}
    for key in ("DIRECTION", "PITCH", "WIDTH"):
        found = re.search(rf"^\s*{key}\s+(\S+)\s*;", block.group(1), re.M)
        if not found:
            raise Unreadable(f"{tech_lef}: layer {name} has no {key}")
        rules[key] = found.group(1)
    return rules


def m7_reservation(layout, tech_lef):
    """Share of M7 tracks whose wire lies wholly under a blockage that crosses the die."""
    rules = layer_rules(tech_lef, "M7")
    dbu = layout["dbu"]
    half_width = round(float(rules["WIDTH"]) * dbu / 2)
    vertical = rules["DIRECTION"] == "VERTICAL"
    axis = "X" if vertical else "Y"
    tracks = layout["tracks"].get(("M7", axis))
    if not tracks:
        raise Unreadable(f"the DEF has no TRACKS {axis} on M7")
    centres = sorted({start + step * i for start, count, step in tracks for i in range(count)})

    # A stripe reserves tracks only if it spans the die across the tracks.
    x1, y1, x2, y2 = layout["die"]
    stripes = []
    for left, bottom, right, top in layout["blockages"].get("M7", []):
        if vertical and bottom <= y1 and top >= y2:
            stripes.append((left, right))
        elif not vertical and left <= x1 and right >= x2:
            stripes.append((bottom, top))
    if not stripes:
        raise Unreadable("no M7 blockage crosses the die")
    # A track counts only if a wire of minimum width on it lies wholly under
    # a stripe. The centre count is shown beside it for comparison.
    covered = sum(1 for centre in centres
                  if any(low <= centre - half_width and centre + half_width <= high for low, high in stripes))
    centred = sum(1 for centre in centres if any(low <= centre <= high for low, high in stripes))
    return covered / len(centres), (f"{covered} of {len(centres)} tracks wholly under {len(stripes)} stripes, "
                                    f"{centred} by their centre lines")


def memories(memory_list, files):
    if not files:
        raise Unreadable("no netlist or GDS to check")
    command = [sys.executable, str(Path(__file__).with_name("check_memories.py")), "--list", memory_list, *files]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode == 0, "; ".join(lines[-3:]) or f"check_memories exited {result.returncode}"


def hold_slack(netlist, spef, modes, sram_liberty):
    """Worst hold slack of each mode at FF, one timer session a mode, run side by side."""
    if not modes:
        raise Unreadable("no mode to time")
    for path in (netlist, spef, sram_liberty, *modes.values()):
        if not Path(path).is_file():
            raise Unreadable(f"no file {path}")
    script = Path(__file__).with_name("worst_paths.tcl")
    sessions = {}
    for mode, sdc in modes.items():
        environment = dict(os.environ, CORNER=HOLD_CORNER, NETLIST=netlist, SPEF=spef, SDC=sdc,
                           SRAM_LIBERTY=sram_liberty, CHECK="hold", COUNT="1")
        sessions[mode] = subprocess.Popen(["sta", "-no_splash", "-exit", str(script)], env=environment,
                                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    worst = {}
    faults = []
    for mode, session in sessions.items():
        try:
            output, _ = session.communicate(timeout=TIMING_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            session.kill()
            session.communicate()
            faults.append(f"{mode}: the timer ran past {TIMING_TIMEOUT_S} s")
            continue
        found = WORST_PATH.search(output)
        errors = [line for line in output.splitlines() if line.startswith("Error")]
        if session.returncode != 0 or errors or not found:
            last = errors[-1:] or output.strip().splitlines()[-1:] or ["no output"]
            faults.append(f"{mode}: timer exit {session.returncode}, {last[0]}")
            continue
        worst[mode] = (float(found.group(1)), found.group(2), found.group(3))
    if faults:
        raise Unreadable("; ".join(faults))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed or routed netlist")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--record", required=True, help="floorplan record of the flow")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--memory-list", required=True, help="memory list taken from the kit")
    parser.add_argument("--memory-files", nargs="*", default=[], help="netlists and GDS files to hold to the list")
    parser.add_argument("--routed-netlist", required=True, help="netlist of the routed block, for hold")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the routed block")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC", help="a mode and its constraints")
    parser.add_argument("--sram-liberty", required=True, help="Liberty view of the SRAM macro")
    parser.add_argument("--hold-floor", type=float, default=HOLD_FLOOR_PS, help="least hold slack at FF, in ps")
    parser.add_argument("--frozen-core", type=float, nargs=2, default=FROZEN_CORE_UM, metavar=("WIDTH", "HEIGHT"),
                        help="core of the outline frozen at the RTL freeze, in um")
    parser.add_argument("--only", nargs="*", default=[], help="run only these targets")
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    tech_lef = platform / "lef/asap7_tech_1x_201209.lef"
    lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_*.lef")) + sorted(platform.glob("lef/fake*.lef"))
    cached = {}

    def layout():
        if "layout" not in cached:
            cached["layout"] = read_def(arguments.layout)
        return cached["layout"]

    def slvt():
        if not lefs:
            raise Unreadable(f"no cell LEF under {platform}/lef")
        share, detail = slvt_share(arguments.netlist, lef_classes(lefs))
        return share, f"{100 * share:.1f}%", detail

    def frozen_outline():
        share, detail = utilization(arguments.record, layout())
        width, height = core_size(layout())
        frozen_width, frozen_height = arguments.frozen_core
        held = abs(width - frozen_width) <= FROZEN_CORE_TOLERANCE_UM and abs(height - frozen_height) <= FROZEN_CORE_TOLERANCE_UM
        return held, f"{width:.3f}x{height:.3f}", f"starting utilization now {100 * share:.2f}%, {detail}"

    def aspect():
        width, height = core_size(layout())
        return width / height, f"{width / height:.3f}", f"core {width:.3f} x {height:.3f} um"

    def m7():
        share, detail = m7_reservation(layout(), tech_lef)
        return share, f"{100 * share:.1f}%", detail

    def hold():
        modes = dict(mode.split("=", 1) for mode in arguments.mode if "=" in mode)
        if len(modes) != len(arguments.mode):
            raise Unreadable(f"modes must be given as NAME=SDC: {' '.join(arguments.mode)}")
        worst = hold_slack(arguments.routed_netlist, arguments.spef, modes, arguments.sram_liberty)
        slack = min(value for value, _, _ in worst.values())
        detail = ", ".join(f"{mode} {value:+.2f} ps to {end}" for mode, (value, _, end) in worst.items())
        return slack, f"{slack:+.2f}ps", f"{HOLD_CORNER}, extracted wires: {detail}"

    def memory_list():
        passed, detail = memories(arguments.memory_list, arguments.memory_files)
        return passed, "clean" if passed else "faulty", detail

    targets = [
        ("slvt_share", slvt, f"<={100 * SLVT_SHARE_MAX:.0f}%", lambda share: share <= SLVT_SHARE_MAX),
        ("outline_frozen_at_rtl_freeze", frozen_outline, "{:.3f}x{:.3f}".format(*arguments.frozen_core), lambda held: held),
        ("core_aspect", aspect, f"{ASPECT}+-{ASPECT_TOLERANCE}", lambda ratio: abs(ratio - ASPECT) <= ASPECT_TOLERANCE),
        ("m7_tracks_reserved", m7, f">={100 * M7_RESERVED_MIN:.1f}%", lambda share: share >= M7_RESERVED_MIN),
        ("memory_list", memory_list, "no_withdrawn_macro", lambda passed: passed),
        ("hold_slack_ff", hold, f">={arguments.hold_floor:+.1f}ps", lambda slack: slack >= arguments.hold_floor),
    ]

    if arguments.only:
        unknown = set(arguments.only) - {name for name, _, _, _ in targets}
        if unknown:
            print(f"targets: no target {' '.join(sorted(unknown))}")
            return 1
        targets = [target for target in targets if target[0] in arguments.only]

    failed = 0
    for name, measure, limit, passes in targets:
        try:
            value, shown, detail = measure()
            passed = passes(value)
        except (Unreadable, OSError, ValueError, ZeroDivisionError) as error:
            shown, passed, detail = "unread", False, f"cannot measure: {error}"
        failed += not passed
        print(f"target {name} {shown} {limit} {'PASS' if passed else 'FAIL'}")
        print(f"  {detail}")

    print(f"targets: {'FAIL' if failed else 'PASS'}, {failed} of {len(targets)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
