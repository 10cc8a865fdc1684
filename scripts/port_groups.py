#!/usr/bin/env python3
"""Tables of the timing model against the block's flat timing with driving cells, by port group."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from check_liberty import Failure, figures, model_of, port_timing

# Port groups as the integration notes name them, by port name without its bit
GROUPS = [
    ("DSP inputs", ["dsp_valid", "dsp_data", "dsp_mark"]),
    ("Framing outputs", ["fs_*"]),
    ("Ring inputs", ["ring_in", "ring_shift", "ring_capture", "ring_update"]),
    ("Ring output", ["ring_out"]),
    ("Resets", ["rst_core_n", "rst_word_n", "rst_ring_n"]),
    ("Scan inputs", ["scan_en", "scan_in"]),
    ("Scan outputs", ["scan_out"]),
    ("Clocks", ["clk_core", "clk_word", "clk_ring"]),
]

# An output's latest clock to output is what the next block's setup sees,
# and its earliest what its hold sees. A positive figure is pessimism in
# every column: the model asks more of the top than the block needs.
CHECKS = {"setup": ("setup", 1), "hold": ("hold", 1), "late": ("setup", 1), "early": ("hold", -1)}


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    found = [name for name, patterns in GROUPS if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
    if len(found) != 1:
        raise Failure(f"port {port} falls in {len(found)} port groups, expected one")
    return found[0]


def arc_checks(pin):
    """Checks that the model's arcs on a pin stand for."""
    checks = set()
    for group in pin.find("timing"):
        timing_type = group.attributes.get("timing_type")
        if timing_type in ("setup_rising", "hold_rising"):
            checks.add(timing_type.split("_")[0])
        elif timing_type == "rising_edge":
            checks.add("hold" if "sdf_cond" in group.attributes else "setup")
    return checks


def slacks(path, corner, side):
    found, header = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            if line.startswith("#"):
                continue
            if words[0] in ("corner", "side") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] in ("setup", "hold") and len(words) == 4:
                found[words[0], words[1], words[2]] = float(words[3])
            else:
                raise ValueError("unknown row")
        except ValueError as error:
            raise Failure(f"{path}:{number}: cannot read '{line}' ({error})")
    if header != {"corner": corner, "side": side} or not found:
        raise Failure(f"{path} holds no {side} slacks at {corner}")
    return found


def worst_of(figures_by_key):
    """Largest pessimism or optimism of each group and check."""
    worst = {}
    for (check, port, edge), (pessimism, modelled, flat) in figures_by_key.items():
        key = (group_of(port), check)
        if key not in worst or abs(pessimism) > abs(worst[key][0]):
            worst[key] = (pessimism, port, edge, modelled, flat)
    return worst


def corner_tables(corner, liberty, driven_path, flat_path, model_path):
    timing = port_timing(driven_path, corner)
    if timing[4] != "driving_cell":
        raise Failure(f"{driven_path} was not timed with driving cells")
    found, missing, pins, skipped = figures(model_of(Path(liberty).read_text(), corner), timing)
    if missing:
        raise Failure(f"{corner}: {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))

    # The model check's figures: the model's less the block's from its first cell
    check_figures = {}
    for kind, port, edge, flat, modelled in found:
        check, sign = CHECKS[kind]
        if (check, port, edge) in check_figures:
            raise Failure(f"{corner}: two {check} figures of {port} {edge}")
        check_figures[check, port, edge] = (sign * (modelled - flat), modelled, flat)

    # Slacks at the top: what the flat block has to spare beyond the model
    flat, model = slacks(flat_path, corner, "flat"), slacks(model_path, corner, "model")
    if flat.keys() != model.keys():
        odd = sorted(flat.keys() ^ model.keys())
        raise Failure(f"{corner}: {len(odd)} port checks timed on one side only, first {' '.join(odd[0])}")
    top_figures = {key: (flat[key] - model[key], model[key], flat[key]) for key in flat}

    arcs, reasons = {}, {}
    for port, pin in pins.items():
        for check in arc_checks(pin):
            arcs.setdefault((group_of(port), check), []).append(port)
    for port, notes in skipped.items():
        for note in notes:
            check = CHECKS[note.split()[0]][0]
            reasons.setdefault((group_of(port), check), set()).add(note.split(": ", 1)[1])
    worst = {"top": worst_of(top_figures), "check": worst_of(check_figures)}

    # A group that the block's own port timing covers must show at the top too.
    lost = sorted(set(worst["check"]) - set(worst["top"]))
    if lost:
        raise Failure(f"{corner}: no slack at the top for {', '.join(f'{group} {check}' for group, check in lost)}")
    return worst, arcs, reasons


MEASURES = [
    ("top", "Through the model against flat, with the hand-off constraints and their driving cells "
            "(flat slack less slack through the model, ps)"),
    ("check", "The model check's figures with driving cells (the model's figure less the block's from the "
              "first cell after each pin, ps)"),
]


def note_lines(notes, corners):
    """One line for each reason, naming the groups and checks that it covers."""
    lines = []
    for why, entries in notes.items():
        named = []
        for group, _ in GROUPS:
            checks = [check for check in ("setup", "hold") if (group, check) in entries]
            if not checks:
                continue
            text = group if len(checks) == 2 else f"{group} ({checks[0]})"
            where = {corner for check in checks for corner in entries[group, check]}
            named.append(text if where == set(corners) else f"{text} at {', '.join(sorted(where))}")
        listed = named[0] if len(named) == 1 else ", ".join(named[:-1]) + " and " + named[-1]
        lines.append(f"* {listed[0].upper()}{listed[1:].lower()}: {why}.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("NAME", "LIBERTY", "DRIVEN", "FLAT", "MODEL"),
                        help="a corner, its timing model, the port timing with driving cells, and the slacks "
                             "that scripts/top_timing.tcl wrote flat and through the model")
    parser.add_argument("--out", required=True, help="tables in reStructuredText")
    parser.add_argument("--details", required=True, help="every worst figure with its port, tab-separated")
    args = parser.parse_args()
    corners = [words[0] for words in args.corner]
    try:
        tables = {words[0]: corner_tables(*words) for words in args.corner}
    except (Failure, OSError, KeyError, IndexError, ValueError) as error:
        print(f"port groups: FAIL, cannot build the table: {error}")
        return 1

    lines = [".. generated by make port-table (scripts/port_groups.py) from the timing models, the",
             "   block's port timing and the top-level slacks; do not edit", "",
             "Each figure is the worst of its port group, positive where the model is pessimistic and negative",
             "where it is optimistic.", ""]
    details = ["measure\tgroup\tcorner\tcheck\tpessimism_ps\tport\tedge\tmodel\tflat"]
    header = ["Port group"] + [f"{corner} {check}" for corner in corners for check in ("setup", "hold")]
    for measure, title in MEASURES:
        rows, notes = [], {}
        for group, _ in GROUPS:
            row = [group]
            for corner in corners:
                worst, arcs, reasons = tables[corner]
                for check in ("setup", "hold"):
                    if (group, check) in worst[measure]:
                        pessimism, port, edge, modelled, flat = worst[measure][group, check]
                        row.append(f"{pessimism:+.1f}")
                        details.append(f"{measure}\t{group}\t{corner}\t{check}\t{pessimism:+.2f}\t{port}\t{edge}"
                                       f"\t{modelled:.2f}\t{flat:.2f}")
                        continue
                    row.append("none")
                    if measure == "top":
                        why = "the hand-off constraints time no such check on these ports"
                    elif (group, check) in reasons:
                        why = "the block's own path " + " and ".join(sorted(reasons[group, check]))
                    elif (group, check) in arcs:
                        why = "the model has arcs, but the block's constraints give no such check from these ports"
                    else:
                        why = "no arc in the model"
                    notes.setdefault(why, {}).setdefault((group, check), []).append(corner)
            rows.append(row)
        lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {value}" for value in row[1:])
        lines += [""] + note_lines(notes, corners) + [""]
    Path(args.out).write_text("\n".join(lines))
    Path(args.details).write_text("# written by scripts/port_groups.py\n" + "\n".join(details) + "\n")

    # Largest figure of each measure, corner and check over every group
    largest = {}
    for line in details[1:]:
        measure, group, corner, check, pessimism, port, edge = line.split("\t")[:7]
        key = (measure, corner, check)
        if key not in largest or abs(float(pessimism)) > abs(float(largest[key][0])):
            largest[key] = (pessimism, port, edge, group)
    for (measure, corner, check), (pessimism, port, edge, group) in largest.items():
        print(f"port groups {corner}: {measure:5s} {check:5s} largest {pessimism} ps at {port} {edge} ({group})")
    print(f"port groups: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
