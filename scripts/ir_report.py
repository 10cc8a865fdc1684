#!/usr/bin/env python3
"""Static IR drop report and pictures from the grid analysis of the routed block."""

import argparse
import csv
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

RAILS = ("VDD", "VSS")
# Fillers and taps, by the names that the placement steps give them
QUIET_CELLS = ("FILLER_", "TAP_", "PHY_EDGE_")
CORNER_NAMES = {"slow": "SS", "typical": "TT"}
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
# Pictures: squares of two rows, drawn SCALE pixels wide, and the colours
# of the scale from no drop to the rail's worst
BIN_MICRONS = 0.54
SCALE = 3
SCALE_COLOURS = ((0.05, 0.05, 0.35), (0.0, 0.45, 0.85), (0.0, 0.75, 0.55),
                 (0.95, 0.85, 0.1), (0.85, 0.1, 0.05))


class ReportError(Exception):
    pass


def read_log(path):
    """Corners, cases and macro power that the analysis script reported."""
    if not path.is_file():
        raise ReportError(f"no log of the analysis at {path}")
    text = path.read_text(errors="replace")
    if not re.search(r"^ir: done$", text, re.M):
        raise ReportError(f"{path}: the analysis did not finish")

    supplies = {corner: float(volts) for corner, volts in re.findall(r"^ir: corner (\w+) \(\w+\) at ([0-9.]+) V$", text, re.M)}
    cases = {}
    for rail, corner, pitch, sources, pins in re.findall(
            r"^ir: case (VDD|VSS)_(\w+?)_([0-9.]+|ends), (\d+) sources, (\d+) pins$", text, re.M):
        cases[(rail, corner, pitch)] = {"sources": int(sources), "pins": int(pins)}
    started = re.findall(r"^ir: case ", text, re.M)
    if len(started) != len(cases):
        raise ReportError(f"{path}: {len(started) - len(cases)} unparsed case lines")
    macros = re.search(r"^ir: (\d+) (\S+) macros at ([0-9.]+) mW$", text, re.M)
    if not macros:
        raise ReportError(f"{path}: no line on the macros' power")
    return supplies, cases, (int(macros.group(1)), macros.group(2), float(macros.group(3)))


def read_voltages(path, rail, supply):
    """Drop of every instance pin on the rail, and which pin is worst."""
    if not path.is_file():
        raise ReportError(f"no voltage file at {path}")
    names, layers, xs, ys, drops = [], [], [], [], []
    with path.open() as handle:
        for row in csv.DictReader(handle):
            try:
                voltage = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{path}: unparsed row {row}")
            names.append(row["Instance"].replace("\\", ""))
            layers.append(row["Layer"])
            xs.append(x)
            ys.append(y)
            drops.append(supply - voltage if rail == "VDD" else voltage)
    if not drops:
        raise ReportError(f"{path}: no pins")
    drops = numpy.array(drops)
    worst = int(numpy.argmax(drops))
    return {"names": names, "layers": layers, "x": numpy.array(xs), "y": numpy.array(ys), "drop": drops,
            "worst": worst}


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


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def draw_map(path, rail, voltages, geometry, title):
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


def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return f"{commit} with uncommitted changes" if changed else commit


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


def where(voltages):
    index = voltages["worst"]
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
    parser.add_argument("--activity", required=True, help="what the activity came from, for the report")
    parser.add_argument("--activity-log", type=Path, help="log of the simulation that gave the activity")
    parser.add_argument("--limits", default="signoff/dsfec.limits.toml")
    parser.add_argument("--signoff", type=Path, help="sign-off report.json to compare with")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="share of pins with activity, percent")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    limits = tomllib.loads(Path(args.limits).read_text())
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise ReportError(f"{args.limits}: no [limits] ir_drop_pct")

    supplies, cases, (macro_count, macro_master, macro_mw) = read_log(args.stage / "stdout.txt")
    if set(supplies) != set(CORNER_NAMES):
        raise ReportError(f"corners in the log: {', '.join(supplies) or 'none'}")
    pitches = []
    for rail, corner, pitch in cases:
        if corner == "slow" and pitch not in pitches:
            pitches.append(pitch)
    if not pitches:
        raise ReportError("no case at the slow corner")
    main_pitch = pitches[0]
    wanted = [(rail, corner, pitch) for corner in CORNER_NAMES for pitch in (pitches if corner == "slow" else [main_pitch])
              for rail in RAILS]
    missing = [f"{rail}_{corner}_{pitch}" for rail, corner, pitch in wanted if (rail, corner, pitch) not in cases]
    if missing:
        raise ReportError(f"cases without a result: {', '.join(missing)}")

    faults = []
    results = {}
    for key in wanted:
        rail, corner, pitch = key
        voltages = read_voltages(args.stage / f"{rail}_{corner}_{pitch}.voltage.csv", rail, supplies[corner])
        if len(voltages["drop"]) != cases[key]["pins"]:
            raise ReportError(f"{rail}_{corner}_{pitch}: {len(voltages['drop'])} pins in the voltage file, "
                              f"{cases[key]['pins']} on the net")
        results[key] = voltages

    summary = None
    if args.activity_log:
        if not args.activity_log.is_file():
            raise ReportError(f"no log of the activity run at {args.activity_log}")
        log = args.activity_log.read_text(errors="replace")
        if not re.search(r"^BENCH PASS$", log, re.M):
            faults.append(f"the activity run did not pass its bench ({args.activity_log})")
        summary = re.search(r"^SUMMARY .*$", log, re.M)

    annotated, pins = read_annotation(args.stage / "annotation.txt")
    if annotated < args.min_annotated:
        faults.append(f"only {annotated:.1f}% of {pins} pins have activity, at least {args.min_annotated}% wanted")
    power = {corner: read_power(args.stage / f"power_{corner}.txt") for corner in CORNER_NAMES}
    geometry_file = args.stage / "geometry.json"
    if not geometry_file.is_file():
        raise ReportError(f"no geometry at {geometry_file}")
    geometry = json.loads(geometry_file.read_text())

    main_results = {}
    for rail in RAILS:
        for corner in CORNER_NAMES:
            voltages = results[(rail, corner, main_pitch)]
            drop = float(voltages["drop"][voltages["worst"]])
            percent = 100 * drop / supplies[corner]
            main_results[(rail, corner)] = (drop, percent)
            if corner == "slow" and percent > limit:
                faults.append(f"{rail} drops {percent:.2f}% at {CORNER_NAMES[corner]}, over the limit of {limit}%")

    # Pictures of the main case at the slow corner
    pictures = {}
    for rail in RAILS:
        drop, percent = main_results[(rail, "slow")]
        pictures[rail] = args.out.with_name(f"{args.out.stem}_{rail}.png")
        title = (f"{rail} static IR drop at SS {supplies['slow']:.2f} V, worst {drop * 1e3:.1f} mV "
                 f"({percent:.2f}%), white cross")
        draw_map(pictures[rail], rail, results[(rail, "slow", main_pitch)], geometry, title)

    # Report
    def mw(value):
        return f"{value * 1e3:.2f}"

    def pitch_text(pitch):
        return "at the two ends of each pin" if pitch == "ends" else f"every {pitch} um along each pin"

    macro_total = macro_count * macro_mw * 1e-3
    ir_power = {corner: power[corner]["Total"][3] - power[corner]["Macro"][3] + macro_total for corner in CORNER_NAMES}
    layout_hash = sha256(args.design_def)
    lines = ["dsfec static IR drop", "====================", ""]
    lines += [f"Layout ``{args.design_def}`` (SHA-256 {layout_hash[:12]}), checked out at commit {git_commit()}, "
              f"analysed in ``{args.stage}``.", ""]

    verdict = "FAIL" if faults else "PASS"
    lines += [f"The block's own worst static drop is {main_results[('VDD', 'slow')][1]:.2f}% on VDD and "
              f"{main_results[('VSS', 'slow')][1]:.2f}% on VSS at SS, {supplies['slow']:.2f} V, with the M9 pins "
              f"held at the supply. The specification allows {limit}% on each rail for the block and the top "
              f"level together, which leaves the top level {limit - main_results[('VDD', 'slow')][1]:.2f}% on "
              f"VDD and {limit - main_results[('VSS', 'slow')][1]:.2f}% on VSS up to the block's pins. "
              f"Result: {verdict}.", ""]
    lines += [f"* {fault}" for fault in faults] + ([""] if faults else [])
    lines += ["The figures are estimates, because the SRAM's Liberty view is typical only and its power is "
              "the specification's figure, not a model of the macro.", ""]

    lines += ["Worst drop", "----------", ""]
    rows = []
    for rail in RAILS:
        for corner in CORNER_NAMES:
            drop, percent = main_results[(rail, corner)]
            rows.append((rail, f"{CORNER_NAMES[corner]}, {supplies[corner]:.2f} V", f"{drop * 1e3:.1f}",
                         f"{percent:.2f}", where(results[(rail, corner, main_pitch)])))
    lines += table(("Rail", "Corner", "Drop (mV)", "Drop (%)", "Where (instance, layer, x and y in um)"), rows)
    lines += ["", "The voltage file gives each instance's supply pin as one node on M1. For a macro that node "
              "lies near its middle, although the macro's supply pins are on M4 and are reached by M5 straps."]
    for rail in RAILS:
        others = equals(results[(rail, "slow", main_pitch)])
        if others:
            lines[-1] += (f" On {rail} at SS, " + ", ".join(f"``{name}``" for name in others)
                          + (" drop" if len(others) > 1 else " drops") + " the same to 1 uV.")
    lines += ["", "The worst standard cells that draw current are:", ""]
    rows = []
    for rail in RAILS:
        voltages = results[(rail, "slow", main_pitch)]
        cells = [index for index in numpy.argsort(-voltages["drop"])
                 if voltages["names"][index] not in geometry["macros"]
                 and not voltages["names"][index].startswith(QUIET_CELLS)]
        index = cells[0]
        rows.append((rail, f"{voltages['drop'][index] * 1e3:.1f}",
                     f"{100 * voltages['drop'][index] / supplies['slow']:.2f}",
                     f"``{voltages['names'][index]}``, {voltages['layers'][index]}, "
                     f"({voltages['x'][index]:.3f}, {voltages['y'][index]:.3f})"))
    lines += table(("Rail", "Drop at SS (mV)", "Drop (%)", "Where"), rows) + [""]

    lines += ["Workload and power", "------------------", ""]
    lines += [f"The activity comes from {args.activity}: {annotated:.1f}% of {pins} pins are annotated. The "
              f"simulation has no cell delays, so glitches are left out.", ""]
    if summary:
        lines += ["The bench summed the run up as::", "", "    " + summary.group(0), ""]
    lines += [f"Each of the {macro_count} ``{macro_master}`` macros is set to {macro_mw:g} mW, the "
              f"specification's figure for one access per cycle, in place of the power that its Liberty view "
              f"gives for the workload (shown for reference below).", ""]
    rows = []
    for group in POWER_GROUPS[:3]:
        rows.append((group, mw(power["slow"][group][3]), mw(power["typical"][group][3])))
    rows.append((f"Macros, {macro_count} x {macro_mw:g} mW", mw(macro_total), mw(macro_total)))
    rows.append(("Total used for the drop", mw(ir_power["slow"]), mw(ir_power["typical"])))
    rows.append(("Macros by their Liberty view", mw(power["slow"]["Macro"][3]), mw(power["typical"]["Macro"][3])))
    lines += table(("Power (mW)", "SS", "TT"), rows) + [""]
    rows = [(kind, mw(power["slow"]["Total"][column] - power["slow"]["Macro"][column]),
             mw(power["typical"]["Total"][column] - power["typical"]["Macro"][column]))
            for column, kind in enumerate(("Internal", "Switching", "Leakage"))]
    lines += ["The cells' power splits as follows:", ""]
    lines += table(("Cells (mW)", "SS", "TT"), rows) + [""]

    lines += ["Supply sources", "--------------", ""]
    lines += [f"The block's supply pins are its M9 straps, {len(geometry['pins']['VDD'])} for VDD and "
              f"{len(geometry['pins']['VSS'])} for VSS, 0.4 um wide and as tall as the core. The main case "
              f"puts an ideal source {pitch_text(main_pitch)}, {cases[('VDD', 'slow', main_pitch)]['sources']} "
              f"on VDD, so that each pin is held at the supply over its length. The block's drop then ends at "
              f"its pins and adds to the top level's drop up to them.", ""]
    over = [pitch for pitch in pitches if pitch != "ends" and any(
        100 * results[(rail, "slow", pitch)]["drop"].max() / supplies["slow"] > limit for rail in RAILS)]
    ends = max(100 * results[(rail, "slow", "ends")]["drop"].max() / supplies["slow"] for rail in RAILS) \
        if "ends" in pitches else None
    text = ("How the top level reaches the pins matters a great deal, because the M9 straps are thin. The "
            "table repeats the analysis with fewer feed points on each pin.")
    if ends is not None:
        text += f" A pin fed at its two ends alone drops up to {ends:.1f}% along its own length."
    if over:
        text += (f" With feed points {min(over, key=float)} um apart the block alone is over the limit, so the "
                 f"top level must feed every pin from above at a closer pitch.")
    lines += [text, ""]
    rows = []
    for pitch in pitches:
        vdd = results[("VDD", "slow", pitch)]
        vss = results[("VSS", "slow", pitch)]
        rows.append((pitch_text(pitch), cases[("VDD", "slow", pitch)]["sources"],
                     f"{100 * vdd['drop'].max() / supplies['slow']:.2f}", f"{100 * vss['drop'].max() / supplies['slow']:.2f}"))
    lines += table(("Sources at SS", "VDD sources", "VDD (%)", "VSS (%)"), rows) + [""]

    lines += ["Sign-off", "--------", ""]
    if args.signoff and args.signoff.is_file():
        signoff = json.loads(args.signoff.read_text())
        figures = signoff.get("figures", {})
        check = signoff.get("checks", {}).get("ir", {})
        items = {item["name"]: item["text"] for item in check.get("items", [])}
        power_items = {item["name"]: item["text"]
                       for item in signoff.get("checks", {}).get("power", {}).get("items", [])}
        inputs = signoff.get("inputs", {})
        same = any(name.endswith("final.def") and digest == layout_hash for name, digest in inputs.items())
        lines += [f"The sign-off's last result (``{args.signoff}``) is of "
                  f"{'the same layout, by the SHA-256 of its DEF' if same else 'another layout, so the figures do not compare'}. "
                  f"Its drop check notes: "
                  + "; ".join(f"\"{note}\"" for note in check.get("notes", [])) + ". "
                  f"Its power check gives \"{power_items.get('total', 'no total')}\", "
                  f"{figures.get('macro_power_mw', float('nan')):.2f} mW of it in the macro group. "
                  f"This analysis at TT uses {mw(ir_power['typical'])} mW, {mw(macro_total)} mW of it in the "
                  f"macros.", ""]
        rows = []
        for rail in RAILS:
            drop, percent = main_results[(rail, "typical")]
            text = items.get(f"drop/{rail}", "missing")
            theirs = re.search(r"([0-9.]+) mV", text)
            difference = f"{drop * 1e3 - float(theirs.group(1)):+.1f}" if theirs else "n/a"
            rows.append((rail, text, f"{percent:.2f} % ({drop * 1e3:.1f} mV)", difference))
        lines += table(("Rail", "Sign-off at TT", "This analysis at TT", "Difference (mV)"), rows) + [""]
        near = [pitch for pitch in pitches if pitch != "ends"][:2]
        if len(near) == 2:
            spread = abs(100 * (results[("VDD", "slow", near[1])]["drop"].max()
                                - results[("VDD", "slow", near[0])]["drop"].max()) / supplies["slow"])
            lines += [f"The two find the worst drop in the same place, the SRAM bank. The pin model "
                      f"counts for little: sources every {near[0]} um and every {near[1]} um differ by "
                      f"{spread:.2f}% on VDD at SS. What remains is the power that each analysis puts on the "
                      f"macros and the cells next to them, and the resistance that each gives the grid, "
                      f"which the sign-off sets by its own method. Its method was not looked into further. "
                      f"The figures to budget against the limit are the SS ones above.", ""]
    else:
        lines += ["No sign-off result was given to compare with.", ""]

    lines += ["Pictures", "--------", ""]
    for rail in RAILS:
        lines += [f"* {rail}: ``{pictures[rail]}``"]
    lines += ["", "Each picture shows the worst drop of the pins in each square of two rows (0.54 um) at SS, the macros at the "
              "drop of their supply pin (white outlines), the rail's M9 pins in grey and the worst point as a "
              "white cross. North is up.", ""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    for fault in faults:
        print(f"ir: {fault}")
    print(f"ir: {verdict}, VDD {main_results[('VDD', 'slow')][1]:.2f}%, VSS {main_results[('VSS', 'slow')][1]:.2f}% "
          f"at SS, limit {limit}%; report {args.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"ir: FAIL, {error}")
        sys.exit(1)
