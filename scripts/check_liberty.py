#!/usr/bin/env python3
"""Hold the block's timing model to the block's own timing of its ports."""

import argparse
import bisect
import re
import sys
from pathlib import Path

# Figures may differ by 2 ps or by 1% of the figure, whichever is larger.
# The model's tables are interpolated between their slew and load points,
# and the timer that writes the model and OpenSTA differ by about 1 ps on
# the same parasitics. Setup and hold are held to it on both sides. A model
# timed with a gate's inputs on one net switching together was 10 to 17 ps
# off at the ports whose worst paths pass such a gate.
#
# The block is timed with an ideal ramp on each pin, because that is what a
# Liberty pin assumes, and the model carries the wire from the pin to the
# first cell on that ramp. With the driving cells of the constraints,
# OpenSTA folds that wire into the driving cell's delay. On a layout whose
# clk_core tree root and ring input buffers sat 40 to 80 um from their pins,
# that moved the block's figures by 3 to 7 ps against the model. The figures
# with driving cells are therefore only printed. A top level that drives the
# pins sees far less than that move, because its driver's own delay then
# carries the wire in flat timing, and the model's pin sees the sharper slew
# of a lumped load (scripts/top_timing.tcl).
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01


class Failure(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    """Liberty text as a tree of groups with their simple and complex attributes."""
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise Failure("the Liberty file ends inside a group")
        position += 1
        return stream[position - 1]

    def body(group):
        while True:
            word = take()
            if word == "}":
                return group
            following = take()
            if following == ":":
                value = []
                while (part := take()) != ";":
                    value.append(part)
                group.attributes[word] = " ".join(value).strip('"')
            elif following == "(":
                args = []
                while (part := take()) != ")":
                    if part != ",":
                        args.append(part.strip('"'))
                after = take()
                if after == "{":
                    group.groups.append(body(Group(word, args)))
                elif after == ";":
                    group.attributes[word] = args
                else:
                    raise Failure(f"unexpected '{after}' after {word}({', '.join(args)})")
            else:
                raise Failure(f"unexpected '{following}' after '{word}'")

    if take() != "library" or take() != "(":
        raise Failure("not a Liberty library")
    name = take().strip('"')
    take()
    if take() != "{":
        raise Failure("no library group")
    return body(Group("library", [name]))


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


def interpolate(axis, value):
    """Segment of the axis around the value, and the share of the way along it."""
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise Failure(f"table template {group.args[0]} is not defined")
        template = template or Group("lu_table_template", ["scalar"])
        self.variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
        self.axes = [numbers(group.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}", ["0"])))
                     for index in (1, 2)]
        values = numbers(group.attributes.get("values", []))
        columns = len(self.axes[1]) if self.variables[1] else 1
        expected = len(self.axes[0]) * columns if self.variables[0] else 1
        if len(values) != expected:
            raise Failure(f"table of {len(values)} values does not fit its indices")
        self.rows = [values[row * columns:(row + 1) * columns] for row in range(len(values) // columns)]

    def value(self, point):
        """Bilinear interpolation, and extrapolation past the edges, as a timer does."""
        if not self.variables[0]:
            return self.rows[0][0]
        first = interpolate(self.axes[0], point[self.variables[0]])
        if not self.variables[1]:
            low, high, share = first
            return self.rows[low][0] + share * (self.rows[high][0] - self.rows[low][0])
        second = interpolate(self.axes[1], point[self.variables[1]])
        low, high, share = first
        column_low, column_high, column_share = second

        def along(row):
            return self.rows[row][column_low] + column_share * (self.rows[row][column_high] - self.rows[row][column_low])

        return along(low) + share * (along(high) - along(low))


def model_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise Failure(f"the model has {len(cells)} cells, expected one")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []
        for pin in members:
            pins[pin.args[0]] = pin
    return pins, templates


def arc(pin, clock, timing_type, early):
    found = [group for group in pin.find("timing")
             if group.attributes.get("related_pin") == clock and group.attributes.get("timing_type") == timing_type
             and ("sdf_cond" in group.attributes) == early]
    return found[0] if len(found) == 1 else None


def port_timing(path, corner):
    rows, clocks, skipped, derate, stimulus, timed_corner = [], {}, {}, None, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            if line.startswith("#"):
                pass
            elif words[0] == "corner" and len(words) == 2:
                timed_corner = words[1]
            elif words[0] == "derate" and len(words) == 3:
                derate = {"early": float(words[1]), "late": float(words[2])}
            elif words[0] == "stimulus" and len(words) == 2:
                stimulus = words[1]
            elif words[0] == "slew" and len(words) == 5:
                pass
            elif words[0] == "clock" and len(words) == 6:
                clocks[words[1]] = {"early": float(words[4]), "late": float(words[5])}
            elif words[0] in ("setup", "hold", "late", "early") and len(words) == 6:
                rows.append((words[0], words[1], words[2], words[3], float(words[4]), float(words[5])))
            elif words[0] == "skip" and len(words) == 5:
                skipped.setdefault(words[1], []).append(f"{words[2]} {words[3]}: {words[4]}")
            else:
                raise ValueError("unknown row")
        except ValueError as error:
            raise Failure(f"{path}:{number}: cannot read '{line}' ({error})")
    if derate is None or stimulus is None or not clocks or not rows:
        raise Failure(f"{path} lacks the derates, the stimulus, the clocks or the port rows")
    if timed_corner != corner:
        raise Failure(f"{path} was timed at {timed_corner or 'no named corner'}, not at {corner}")
    return rows, clocks, skipped, derate, stimulus


def model_of(text, corner):
    """The model's library, which must be the one written at this corner."""
    library = parse(text)
    if library.args[0] != f"dsfec_{corner}":
        raise Failure(f"the model is library {library.args[0]}, not dsfec_{corner}")
    return library


def figures(model, timing):
    """Each figure of the block's port timing with the model's figure for it, and what the model lacks."""
    pins, templates = model_pins(model)
    rows, clocks, skipped, derate, _ = timing
    found, missing = [], []
    for kind, port, edge, clock, flat, other in rows:
        pin = pins.get(port)
        if pin is None:
            missing.append(f"{port}: not in the model")
            continue
        if kind in ("setup", "hold"):
            group = arc(pin, clock, f"{kind}_rising", False)
            table_name = f"{edge}_constraint"
            point = {"related_pin_transition": clocks[clock]["early" if kind == "setup" else "late"],
                     "constrained_pin_transition": other}
            scale = 1.0
        else:
            group = arc(pin, clock, "rising_edge", kind == "early")
            table_name = f"cell_{edge}"
            capacitance = float(pin.attributes.get("capacitance", "nan"))
            point = {"input_net_transition": clocks[clock][kind], "total_output_net_capacitance": other + capacitance}
            scale = derate[kind]
        tables = group.find(table_name) if group else []
        if len(tables) != 1:
            missing.append(f"{port}: no {kind} arc for a {edge} edge from {clock}")
            continue
        found.append((kind, port, edge, flat, scale * Table(tables[0], templates).value(point)))
    return found, missing, pins, skipped


def compare(model, timing, corner):
    if timing[4] != "ramp":
        raise Failure(f"the block was timed with {timing[4].replace('_', ' ')}s on its pins, not with ramps")
    found, faults, pins, skipped = figures(model, timing)
    worst, compared = {}, set()
    for kind, port, edge, flat, modelled in found:
        difference = modelled - flat
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat))
        compared.add(port)
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, edge, flat, modelled)
        if abs(difference) > allowed:
            faults.append(f"{port} {kind} {edge}: model {modelled:.2f} ps, block {flat:.2f} ps, {difference:+.2f} ps "
                          f"(allowed {allowed:.2f})")

    # Every port with a check or an arc in the model is compared, or named
    # with the reason why it was not.
    for name, pin in pins.items():
        timed = [group for group in pin.find("timing")
                 if group.attributes.get("timing_type") in ("setup_rising", "hold_rising", "rising_edge")]
        if timed and name not in compared and name not in skipped:
            faults.append(f"{name}: arcs in the model, but no timing of the block to compare")

    for kind in ("setup", "hold", "late", "early"):
        if kind in worst:
            difference, port, edge, flat, modelled = worst[kind]
            print(f"liberty {corner}: {kind:5s} largest difference {difference:+.2f} ps at {port} {edge} "
                  f"(model {modelled:.2f}, block {flat:.2f})")
        else:
            faults.append(f"no {kind} figures compared")
    for port, reasons in sorted(skipped.items()):
        print(f"liberty {corner}: {port} not compared, {'; '.join(reasons)}")
    print(f"liberty {corner}: {len(found)} figures of {len(compared)} ports compared")
    return faults


def pin_wires(timing, driven, corner):
    """Largest move of the block's own figures from ramps to driving cells, for each kind."""
    ramp = {(kind, port, edge): flat for kind, port, edge, _, flat, _ in timing[0]}
    largest = {}
    for kind, port, edge, _, flat, _ in driven[0]:
        if (kind, port, edge) in ramp:
            move = flat - ramp[kind, port, edge]
            if kind not in largest or abs(move) > abs(largest[kind][0]):
                largest[kind] = (move, port, edge)
    for kind in ("setup", "hold", "late", "early"):
        if kind in largest:
            move, port, edge = largest[kind]
            print(f"liberty {corner}: {kind:5s} with driving cells instead of ramps, not judged: {move:+.2f} ps "
                  f"at {port} {edge}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="timing model of the block")
    parser.add_argument("--timing", required=True, help="port figures that scripts/port_timing.tcl wrote with ramps")
    parser.add_argument("--driven", help="the same with driving cells, whose difference is printed")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    try:
        timing = port_timing(args.timing, args.corner)
        faults = compare(model_of(Path(args.liberty).read_text(), args.corner), timing, args.corner)
        if args.driven:
            driven = port_timing(args.driven, args.corner)
            if driven[4] != "driving_cell":
                raise Failure(f"{args.driven} was not timed with driving cells")
            pin_wires(timing, driven, args.corner)
    except (Failure, OSError, KeyError, IndexError) as error:
        print(f"liberty {args.corner}: FAIL, cannot check: {error}")
        return 1
    for fault in faults[:20]:
        print(f"liberty {args.corner}: {fault}")
    if faults:
        print(f"liberty {args.corner}: FAIL, {len(faults)} figures outside the tolerance or missing")
        return 1
    print(f"liberty {args.corner}: PASS, within {TOLERANCE_PS} ps or {100 * TOLERANCE_SHARE:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
