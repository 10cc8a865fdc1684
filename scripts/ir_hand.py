#!/usr/bin/env python3
"""Drop of the IR hand case worked out by hand, against the figures of its IR report."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

# A report figure passes within this share of the hand figure, plus half a
# unit of the report's last digit
TOLERANCE = 0.01
ROUNDING_MV = 0.05
VIA_LAYERS = ("V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8")
# Exit codes: a figure missed, or the comparison could not be made
MISSED = 1
BROKEN = 2


class CaseError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise CaseError(f"no file {path}")
    return path.read_text(errors="replace")


def strap_resistance(rules_file, layer):
    """Sheet resistance of a metal layer in ohm, from the kit's extraction rules.

    The rules give resistance per um at one width, in kohm as the layout
    tool reads them, so a square is that figure times the width."""
    number = int(layer.lstrip("M"))
    found = re.search(rf"^Metal {number} RESOVER 0\s*\nDIST count \d+ width (\S+)\s*\n\S+ \S+ \S+ (\S+)\s*$",
                      read_text(rules_file), re.M)
    if not found:
        raise CaseError(f"{rules_file}: no resistance table for {layer}")
    width, per_um = float(found.group(1)), float(found.group(2))
    if width <= 0 or per_um <= 0:
        raise CaseError(f"{rules_file}: {layer} resistance {per_um} at width {width}")
    return per_um * 1e3 * width, per_um * 1e3, width


def cut_resistances(settings_file):
    """Resistance of one cut of each via layer in ohm, from the platform's RC settings."""
    found = dict(re.findall(r"^set_layer_rc -via (V\d) -resistance (\S+)\s*$", read_text(settings_file), re.M))
    missing = [layer for layer in VIA_LAYERS if layer not in found]
    if missing:
        raise CaseError(f"{settings_file}: no resistance for {', '.join(missing)}")
    return {layer: float(found[layer]) * 1e3 for layer in VIA_LAYERS}


def feed_crossing(low, high, width, pitch):
    """The one crossing of the top level's feed on a strap, by the report's rule."""
    crossings = [k * pitch for k in range(int(high // pitch) + 1) if low + width / 2 <= k * pitch <= high - width / 2]
    if len(crossings) != 1:
        raise CaseError(f"the strap from {low} to {high} um has {len(crossings)} feed crossings, one expected")
    return crossings[0]


def worst_drop_table(report_file):
    """Rows of the report's worst drop table, as dictionaries by heading."""
    lines = read_text(report_file).splitlines()
    try:
        start = lines.index("Worst drop")
    except ValueError:
        raise CaseError(f"{report_file}: no worst drop section")
    rules = [number for number in range(start, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[number])]
    if len(rules) < 3:
        raise CaseError(f"{report_file}: no table in the worst drop section")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        values = [line[begin:end if column < len(spans) - 1 else None].strip()
                  for column, (begin, end) in enumerate(spans)]
        return values

    headings = cells(lines[rules[0] + 1])
    rows = [dict(zip(headings, cells(line))) for line in lines[rules[1] + 1:rules[2]]]
    for heading in ("Rail", "Corner", "Feed", "Drop (mV)", "Where (instance, layer, x and y in um)"):
        if heading not in headings:
            raise CaseError(f"{report_file}: the worst drop table has no column {heading}")
    return rows


def report_figures(report_file, pitch, cell_name):
    """Drop in mV and supply of each rail's three figures in the report."""
    figures = {}
    for row in worst_drop_table(report_file):
        corner = re.fullmatch(r"(SS|TT), ([0-9.]+) V", row["Corner"])
        far = re.fullmatch(r"(\S+) um, phase (\S+) um", row["Feed"])
        ideal = re.fullmatch(r"every (\S+) um", row["Feed"])
        try:
            drop = float(row["Drop (mV)"])
        except ValueError:
            raise CaseError(f"{report_file}: unparsed drop {row['Drop (mV)']!r}")
        if not corner or not (far or ideal):
            raise CaseError(f"{report_file}: unparsed row {row}")
        if far and float(far.group(1)) != pitch:
            raise CaseError(f"{report_file}: the feed is every {far.group(1)} um, the case's every {pitch:g} um")
        if not row["Where (instance, layer, x and y in um)"].startswith(f"``{cell_name}``"):
            raise CaseError(f"{report_file}: the worst point of {row['Rail']} is not on {cell_name}")
        kind = (corner.group(1), "far" if far else "ideal")
        figures[(row["Rail"],) + kind] = (drop, float(corner.group(2)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, type=Path, help="the case's settings, case.toml")
    parser.add_argument("--platform", required=True, type=Path, help="the kit's platform folder")
    parser.add_argument("--report", required=True, type=Path, help="the IR report of the case")
    args = parser.parse_args()

    case = tomllib.loads(read_text(args.case))
    strap = case["strap"]
    cell = case["cell"]
    pitch = case["feed"]["pitch"]
    sheet, per_um, rule_width = strap_resistance(args.platform / "rcx_patterns.rules", strap["layer"])
    cuts = cut_resistances(args.platform / "setRC.tcl")
    stack = sum(cuts.values())
    print(f"ir-hand: {strap['layer']} {sheet:.4f} ohm a square ({per_um:.3f} ohm/um at {rule_width:g} um in the "
          f"kit's extraction rules); stack of single cuts {' + '.join(f'{cuts[layer]:g}' for layer in VIA_LAYERS)} "
          f"= {stack:.2f} ohm")

    figures = report_figures(args.report, pitch, cell["name"])
    results = []
    for net, rail in case["rail"].items():
        stack_y = cell["y"] + rail["pin_y"]
        if rail["end_y"] > stack_y:
            low, high = stack_y - strap["overhang"], rail["end_y"]
        else:
            low, high = rail["end_y"], stack_y + strap["overhang"]
        # The top level's strap holds the whole crossing square at the
        # supply, so the pin conducts from the square's near edge.
        crossing = feed_crossing(low, high, strap["width"], pitch)
        length = abs(crossing - stack_y) - strap["width"] / 2
        strap_ohm = sheet * length / strap["width"]
        for corner, feed, ohm, what in (("SS", "far", stack + strap_ohm, f"feed at {crossing:g} um, strap {length:.2f} um "
                                         f"= {strap_ohm:.2f} ohm, and stack"),
                                        ("SS", "ideal", stack, "pin held, stack alone"),
                                        ("TT", "ideal", stack, "pin held, stack alone")):
            key = (net, corner, feed)
            if key not in figures:
                raise CaseError(f"{args.report}: no {corner} {feed} feed figure for {net}")
            reported, supply = figures[key]
            # The analysis draws a cell's power as current from the VDD supply
            # on both rails.
            vdd = figures[("VDD", corner, feed)][1]
            hand = cell["power_mw"] / vdd * ohm
            allowed = TOLERANCE * hand + ROUNDING_MV
            passed = abs(reported - hand) <= allowed
            results.append(passed)
            print(f"ir-hand: {net} {corner} {supply:.2f} V, {what}: {ohm:.2f} ohm, hand {hand:.3f} mV, report "
                  f"{reported:.1f} mV, off {reported - hand:+.3f} mV (allowed {allowed:.3f}) "
                  f"{'pass' if passed else 'MISS'}")

    missed = results.count(False)
    print(f"ir-hand: {'PASS' if not missed else 'FAIL'}, {len(results) - missed} of {len(results)} figures within "
          f"{TOLERANCE:.0%} of the hand figure plus {ROUNDING_MV} mV")
    return MISSED if missed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CaseError, KeyError) as error:
        print(f"ir-hand: FAIL, the comparison could not be made: {error}")
        sys.exit(BROKEN)
