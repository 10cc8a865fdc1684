#!/usr/bin/env python3
"""Power of a signed-off workload run, split by unit and by group."""

import argparse
import gzip
import json
import math
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE_MW = 0.001

TABLE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")

# Units in report order: key, title, instance prefix
UNITS = (
    ("in_fifo", "Input FIFO", "u_in_fifo."),
    ("frame_sync", "Delineation lanes and window", "u_frame_sync."),
    ("descrambler", "Descrambler", "u_descrambler."),
    ("syndrome", "Syndromes", "u_syndrome."),
    ("kes", "Solver", "u_kes."),
    ("chien_forney", "Chien search and Forney", "u_chien_forney."),
    ("delay_line", "Delay line and read mux", "u_delay_line."),
    ("out_stage", "Output stage", "u_out_stage."),
    ("reg_ring", "Register ring", "u_reg_ring."),
    ("ports", "Port buffers", None),
    ("spares", "Spare cells", None),
    ("clock_tree", "Clock tree", None),
    ("other", "Reset synchronizers, scan enable tree, rest", None),
    ("physical", "Fill and tap cells", None),
)
UNIT_ORDER = [key for key, _, _ in UNITS]
UNIT_TITLES = {key: title for key, title, _ in UNITS}

PORT_BUFFER = re.compile(r"(input|output)\d+|scan_(in|en)_port.*")
SPARE = re.compile(r"spare_.*")
SCAN_ENABLE_TREE = re.compile(r"scan_en_(root|branch|leaf).*")
READ_SELECT = re.compile(r"u_delay_line\.dl_rd_sel\[\d+\].*")
REGISTER_BITS = re.compile(r"\[\d+\]")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")

GROUPS = (
    ("clock", "Clock tree"),
    ("sequential", "Registers"),
    ("combinational", "Combinational logic"),
    ("logic_leakage", "Logic leakage"),
    ("macro_clock", "Macro clock pins"),
    ("macro_other", "Macro internal power, other pins"),
    ("macro_switching", "Macro output nets"),
    ("macro_leakage", "Macro leakage"),
    ("allowance", "IR allowance"),
)
MACRO_PARTS = ("macro_clock", "macro_other", "macro_switching", "macro_leakage")
LOGIC_PARTS = ("clock", "sequential", "combinational", "logic_leakage")
REGISTER_ROWS = 30

# Threshold flavours by the suffix of the kit's cell names
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_SUFFIXES = ("R", "L", "SL")


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: not a finite number: {text!r}")
    return value


# Sign-off outputs

def read_table(path):
    """Rows of the instance power table, in watts."""
    rows = {}
    with open(path, encoding="utf-8") as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in TABLE_COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: missing columns: {', '.join(missing)}")
        index = {column: header.index(column) for column in TABLE_COLUMNS}
        for line_number, line in enumerate(table, 2):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{where}: {len(fields)} fields where the header has {len(header)}: {line.rstrip()!r}")
            name = fields[index["instance"]]
            if not name or not fields[index["cell"]]:
                raise Failure(f"{where}: empty instance or cell")
            if name in rows:
                raise Failure(f"{where}: instance {name} is listed twice")
            internal, switching, leakage, total = (number(fields[index[column]], where) for column in TABLE_COLUMNS[2:])
            # The timer's own total differs from the sum of its parts by up to about 1e-7 of it.
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                raise Failure(f"{where}: internal, switching and leakage do not add up to total_w")
            rows[name] = (fields[index["cell"]], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_figures(path):
    try:
        report = json.loads(Path(path).read_text(encoding="utf-8"))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON: {error}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{path}: figure {name} is missing or not a number")
        values[name] = float(value)
    if values["workload_ns"] <= 0:
        raise Failure(f"{path}: workload_ns is not positive")
    return str(report.get("name") or "the block"), values


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    """Transitions a second of each port and pin, keyed 'port' or 'instance.pin'."""
    density = {}
    with open(path, encoding="utf-8") as activity:
        for line_number, line in enumerate(activity, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.fullmatch(line.strip())
            if not match:
                raise Failure(f"{path}:{line_number}: unparsed activity line: {line.strip()!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            density[name] = number(match.group(2), f"{path}:{line_number}")
    if not density:
        raise Failure(f"{path}: no activity lines")
    return density


def read_allowance(config_path):
    """power.macro_mw of a sign-off configuration and the files that it includes."""
    macro_mw = {}
    seen = set()
    pending = [Path(config_path)]
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            config = tomllib.loads(path.read_text(encoding="utf-8"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Failure(f"{path}: {error}") from None
        includes = config.get("include", [])
        # Includes are named from the project's root, as the sign-off reads them.
        pending.extend(Path(include) for include in ([includes] if isinstance(includes, str) else includes))
        for macro, value in config.get("power", {}).get("macro_mw", {}).items():
            if isinstance(value, bool) or not isinstance(value, (int, float)):
                raise Failure(f"{path}: power.macro_mw.{macro} is not a number")
            macro_mw[macro] = float(value)
    return macro_mw


# Liberty

CELL_HEADER = re.compile(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
CELL_TOKEN = re.compile(
    r"[{}]|\b(pin|bus|ff|latch|statetable|clock_gating_integrated_cell|direction|clock)\b\s*([(:])\s*\"?([^\")\s;]*)")


def open_text(path):
    return gzip.open(path, "rt", encoding="utf-8") if str(path).endswith(".gz") else open(path, encoding="utf-8")


def scan_cell(text, start, path, name):
    """Pin directions, clock pins and state of the cell whose group opens at start."""
    cell = {"pins": {}, "state": False, "gate": False}
    depth = 1
    pending = None
    pin = None
    for match in CELL_TOKEN.finditer(text, start):
        token = match.group(0)
        if token == "{":
            depth += 1
            if pending and depth == 2:
                pin = {"direction": None, "clock": False, "bus": pending[0] == "bus"}
                cell["pins"][pending[1]] = pin
            pending = None
        elif token == "}":
            depth -= 1
            if depth == 1:
                pin = None
            if depth == 0:
                return cell
        else:
            key, separator, value = match.groups()
            if separator == "(":
                pending = (key, value) if key in ("pin", "bus") else None
                if key in ("ff", "latch", "statetable"):
                    cell["state"] = True
            elif key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif pin is not None and depth == 2 and key == "direction":
                pin["direction"] = value
            elif pin is not None and depth == 2 and key == "clock":
                pin["clock"] = value == "true"
    raise Failure(f"{path}: cell {name} is not closed")


def read_liberty(paths, wanted):
    """The cells of the netlist, from the first file that holds each."""
    cells = {}
    for path in paths:
        with open_text(path) as liberty:
            text = liberty.read()
        for header in CELL_HEADER.finditer(text):
            name = header.group(1)
            if name in wanted and name not in cells:
                cells[name] = scan_cell(text, header.end(), path, name)
    return cells


GROUP_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;?|/\*.*?\*/',
                         re.S)


def parse_groups(text, path):
    """A small Liberty file as nested groups: kind, name, attributes, complex attributes, groups."""
    root = ("file", "", {}, defaultdict(list), [])
    stack = [root]
    for match in GROUP_TOKEN.finditer(text):
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, defaultdict(list), [])
            stack[-1][4].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][3][match.group(5)].append(match.group(6))
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def scale(text, units, path, attribute):
    match = re.fullmatch(r"\s*\"?([\d.]+)\s*([a-zA-Z]+)\"?\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise Failure(f"{path}: cannot read {attribute} {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


def read_macro_liberty(path):
    """Clock pin and its rising and falling energy in joules, for every cell of the macro's Liberty."""
    with open_text(path) as liberty:
        root = parse_groups(liberty.read(), path)
    libraries = [group for group in root[4] if group[0] == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path}: expected one library group")
    library = libraries[0]
    volts = scale(library[2].get("voltage_unit"), {"v": 1.0, "mv": 1e-3}, path, "voltage_unit")
    load = library[3].get("capacitive_load_unit")
    if not load or load[0].count(",") != 1:
        raise Failure(f"{path}: no capacitive_load_unit")
    value, unit = (part.strip() for part in load[0].split(","))
    joules = scale(value + unit, {"pf": 1e-12, "ff": 1e-15}, path, "capacitive_load_unit") * volts * volts

    macros = {}
    for cell in (group for group in library[4] if group[0] == "cell"):
        clocks = [pin for pin in cell[4] if pin[0] == "pin" and pin[2].get("clock") == "true"]
        if len(clocks) != 1:
            raise Failure(f"{path}: cell {cell[1]} has {len(clocks)} clock pins, not one")
        clock = clocks[0]
        energies = {}
        for power in (group for group in clock[4] if group[0] == "internal_power"):
            for lookup in (group for group in power[4] if group[0] in ("rise_power", "fall_power")):
                values = {float(item) for row in lookup[3].get("values", [])
                          for item in row.replace("\\", "").replace('"', "").split(",") if item.strip()}
                # A slew-dependent energy would need the pin's slew, which the table does not give.
                if len(values) != 1:
                    raise Failure(f"{path}: {cell[1]}/{clock[1]} {lookup[0]} is not one value over slew")
                energies[lookup[0]] = values.pop() * joules
        if set(energies) != {"rise_power", "fall_power"}:
            raise Failure(f"{path}: {cell[1]}/{clock[1]} lacks a rising or falling energy")
        macros[cell[1]] = {"clock_pin": clock[1], "rise_j": energies["rise_power"], "fall_j": energies["fall_power"]}
    if not macros:
        raise Failure(f"{path}: no cell")
    return macros


# Reference report

UNIT_COLUMNS = ("Unit", "Cells", "Registers", "Clock", "Sequential", "Combinational", "Leakage", "Macros",
                "Total (mW)")
GROUP_COLUMNS = ("Group", "mW", "Share (%)")
FLAVOUR_COLUMNS = ("Unit", "Standard cells", "RVT", "LVT", "SLVT", "LVT (%)", "SLVT (%)")
RULE = re.compile(r"=+(  +=+)*")


def section_start(lines, title):
    """Index of the first line under a heading, or None."""
    for index in range(len(lines) - 1):
        if lines[index] == title and lines[index + 1] == "-" * len(title):
            return index + 2
    return None


def simple_table(lines, start, path, title):
    """Header and rows, each with its line number, of the first simple table under a heading."""
    index = start
    while index < len(lines) and not lines[index].strip():
        index += 1
    if index >= len(lines) or not RULE.fullmatch(lines[index]):
        raise Failure(f"{path}:{index + 1}: no table under '{title}'")
    spans = [match.span() for match in re.finditer(r"=+", lines[index])]
    rule = lines[index]

    def fields(number):
        text = lines[number]
        gaps = [text[end:following] for (_, end), (following, _) in zip(spans, spans[1:])] + [text[spans[-1][1]:]]
        if not text.strip() or any(gap.strip() for gap in gaps):
            raise Failure(f"{path}:{number + 1}: unparsed row in '{title}': {text.strip()!r}")
        return [text[begin:end].strip() for begin, end in spans]

    if index + 2 >= len(lines) or lines[index + 2] != rule:
        raise Failure(f"{path}:{index + 1}: the table under '{title}' has no header")
    header = fields(index + 1)
    rows = []
    index += 3
    while index < len(lines) and lines[index] != rule:
        rows.append((index + 1, fields(index)))
        index += 1
    if index >= len(lines):
        raise Failure(f"{path}: the table under '{title}' has no closing rule")
    return header, rows


def table_rows(lines, path, title, columns, titles):
    """Rows of a report table by their first column, which must be one of titles or Total."""
    start = section_start(lines, title)
    if start is None:
        raise Failure(f"{path}: no '{title}' table")
    header, rows = simple_table(lines, start, path, title)
    if tuple(header) != columns:
        raise Failure(f"{path}: the '{title}' table has columns {', '.join(header)}, not {', '.join(columns)}")
    found = {}
    for number, fields in rows:
        if fields[0] not in titles and fields[0] != "Total":
            raise Failure(f"{path}:{number}: unknown row {fields[0]!r} in '{title}'")
        if fields[0] in found:
            raise Failure(f"{path}:{number}: row {fields[0]!r} is listed twice in '{title}'")
        found[fields[0]] = (number, fields)
    missing = [name for name in titles if name not in found]
    if missing:
        raise Failure(f"{path}: the '{title}' table has no row for {', '.join(missing)}")
    return found


def row_values(path, title, row, columns, kind):
    number, fields = row
    try:
        return [kind(fields[column]) for column in columns]
    except ValueError:
        raise Failure(f"{path}:{number}: unparsed row in '{title}': {'  '.join(fields)!r}") from None


def read_reference(path):
    """Logic by unit and by group, and cells by flavour where given, of an earlier report of this script."""
    text = Path(path).read_text(encoding="utf-8")
    lines = text.splitlines()
    found = re.findall(r"^:Logic: (\S+) mW$", text, re.M)
    if len(found) != 1:
        raise Failure(f"{path}: no single ':Logic:' line")
    logic = number(found[0], path)

    titles = {title: key for key, title, _ in UNITS}
    rows = table_rows(lines, path, "By unit", UNIT_COLUMNS, list(titles) + ["IR allowance"])
    units = {}
    for title, row in rows.items():
        if title == "IR allowance":
            continue
        cells = row_values(path, "By unit", row, [1], int)[0]
        parts = row_values(path, "By unit", row, range(3, 9), float)
        # Each of the six figures is rounded to 0.001 mW, so the sum may be off by 0.003 mW.
        if abs(sum(parts[:5]) - parts[5]) > 0.003 + 1e-9:
            raise Failure(f"{path}:{row[0]}: the row of {title} does not add up to its total")
        units[titles.get(title, "total")] = {"cells": cells, "logic": parts[5] - parts[4]}
    total = units.pop("total")
    if abs(total["logic"] - logic) > 0.001 + 1e-9:
        raise Failure(f"{path}: the 'By unit' total's logic is not the ':Logic:' line's {logic:.6f} mW")

    group_titles = {title: key for key, title in GROUPS}
    rows = table_rows(lines, path, "By group", GROUP_COLUMNS, list(group_titles))
    groups = {group_titles[title]: row_values(path, "By group", row, [1], float)[0]
              for title, row in rows.items() if title != "Total"}

    flavours = None
    if section_start(lines, "Threshold flavours") is not None:
        rows = table_rows(lines, path, "Threshold flavours", FLAVOUR_COLUMNS,
                          [title for key, title, _ in UNITS if key != "physical"])
        flavours = {}
        for title, row in rows.items():
            counts = row_values(path, "Threshold flavours", row, [2, 3, 4], int)
            flavours[titles.get(title, "total")] = dict(zip(FLAVOUR_SUFFIXES, counts))
    return {"logic": logic, "cells": total["cells"], "units": units, "groups": groups, "flavours": flavours}


# Netlist

def unescape(name):
    return name.replace("\\", "")


def def_statements(lines, path, section):
    """Statements of one DEF section, each joined into one string."""
    statement = []
    for line_number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if statement:
                raise Failure(f"{path}:{line_number}: {section} ends inside a statement")
            return
        if not statement and not stripped.startswith("-"):
            if stripped and not stripped.startswith("#"):
                raise Failure(f"{path}:{line_number}: unparsed line in {section}: {stripped[:80]!r}")
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            yield line_number, " ".join(statement)
            statement = []
    raise Failure(f"{path}: {section} has no END")


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    instances = {}
    ports = {}
    nets = {}
    with open(path, encoding="utf-8") as layout:
        lines = enumerate(layout, 1)
        for _, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                for where, text in def_statements(lines, path, "COMPONENTS"):
                    parts = text.split()
                    if len(parts) < 3:
                        raise Failure(f"{path}:{where}: unparsed component {text[:80]!r}")
                    instances[unescape(parts[1])] = parts[2]
            elif words[0] == "PINS":
                for where, text in def_statements(lines, path, "PINS"):
                    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                    if not direction or not re.search(r"\+\s*NET\s+\S+", text):
                        raise Failure(f"{path}:{where}: pin without NET or DIRECTION")
                    if not re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
                        ports[unescape(text.split()[1])] = direction.group(1)
            elif words[0] == "NETS":
                for where, text in def_statements(lines, path, "NETS"):
                    head = text.split("+", 1)[0].rstrip(" ;").split(None, 2)
                    if len(head) < 2:
                        raise Failure(f"{path}:{where}: unparsed net {text[:80]!r}")
                    body = head[2] if len(head) > 2 else ""
                    if CONNECTION.sub("", body).strip():
                        raise Failure(f"{path}:{where}: unparsed connections of net {head[1]}")
                    nets[unescape(head[1])] = [(unescape(owner), unescape(pin)) for owner, pin in CONNECTION.findall(body)]
    if not instances or not nets:
        raise Failure(f"{path}: no COMPONENTS or NETS")
    return instances, ports, nets


class Design:
    """The netlist's connectivity with the Liberty's view of every pin."""

    def __init__(self, instances, ports, nets, cells, macros):
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.macros = macros
        missing = sorted(set(macros) - set(cells))
        if missing:
            raise Failure(f"the macro Liberty's cells {', '.join(missing)} were not read")
        # Fill and tap cells have no Liberty and may stand on no net.
        self.physical = {name for name, master in instances.items() if master not in cells}

        self.net_of = {}
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for net, pins in nets.items():
            for owner, pin in pins:
                if owner == "PIN":
                    if pin in ports:
                        (self.drivers if ports[pin] == "INPUT" else self.sinks)[net].append(("PIN", pin))
                    continue
                if owner not in instances:
                    raise Failure(f"net {net} names {owner}, which is not a component")
                if owner in self.physical:
                    raise Failure(f"net {net} reaches {owner}, whose master {instances[owner]} has no Liberty")
                self.net_of[owner, pin] = net
                direction = self.direction(owner, pin)
                if direction in ("output", "inout"):
                    self.drivers[net].append((owner, pin))
                if direction in ("input", "inout"):
                    self.sinks[net].append((owner, pin))
                if direction == "output":
                    self.outputs[owner].append(net)
                elif direction == "input":
                    self.inputs[owner].append((pin, net))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise Failure(f"net {net} has {len(drivers)} drivers")

    def pins(self, instance):
        return self.cells[self.instances[instance]]["pins"]

    def direction(self, instance, pin):
        pins = self.pins(instance)
        if pin in pins:
            return pins[pin]["direction"]
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in pins and pins[base]["bus"]:
            return pins[base]["direction"]
        raise Failure(f"{instance}: pin {pin} is not in the Liberty of {self.instances[instance]}")

    def is_macro(self, instance):
        return self.instances[instance] in self.macros

    def has_state(self, instance):
        return self.cells[self.instances[instance]]["state"]

    def is_gate(self, instance):
        return self.cells[self.instances[instance]]["gate"]

    def is_clock_pin(self, instance, pin):
        entry = self.pins(instance).get(pin)
        return bool(entry and entry["clock"])

    def output_pins(self, instance):
        return [name for name, pin in self.pins(instance).items() if pin["direction"] == "output"]

    # Clock nets

    def trace_clocks(self):
        """Nets reached from a clock port through buffers, logic and clock gates, up to the clock pins."""
        self.clock_of = {}
        self.gated = set()
        self.clock_ports = []
        port_nets = defaultdict(list)
        for net, drivers in self.drivers.items():
            if drivers and drivers[0][0] == "PIN":
                port_nets[drivers[0][1]].append(net)
        for port in sorted(port_nets):
            reached = {}
            gated = set()
            clock_pins = 0
            queue = [(net, False) for net in port_nets[port]]
            while queue:
                net, behind_gate = queue.pop()
                if net in reached:
                    continue
                reached[net] = port
                if behind_gate:
                    gated.add(net)
                for instance, pin in self.sinks[net]:
                    if instance == "PIN":
                        continue
                    clock_pin = self.is_clock_pin(instance, pin)
                    if self.is_gate(instance):
                        if clock_pin:
                            clock_pins += 1
                            queue.extend((out, True) for out in self.outputs[instance])
                    elif self.is_macro(instance) or self.has_state(instance):
                        clock_pins += clock_pin
                    else:
                        queue.extend((out, behind_gate) for out in self.outputs[instance])
            if clock_pins:
                self.clock_ports.append(port)
                self.clock_of.update(reached)
                self.gated |= gated
        if not self.clock_ports:
            raise Failure("no input port reaches a clock pin")

    def on_clock_nets(self, instance):
        """Every output pin of the cell drives a clock net, the timer's test for its clock group."""
        return all(self.net_of.get((instance, pin)) in self.clock_of for pin in self.output_pins(instance))

    def group(self, instance):
        if instance in self.physical:
            return "physical"
        if self.is_macro(instance):
            return "macro"
        if self.on_clock_nets(instance):
            return "clock"
        if self.has_state(instance):
            return "sequential"
        return "combinational"

    # Units

    def named_unit(self, instance):
        """Unit that a cell's own name gives, or None for a flat name."""
        for key, _, prefix in UNITS:
            if prefix and instance.startswith(prefix):
                return key
        if SPARE.fullmatch(instance):
            return "spares"
        if PORT_BUFFER.fullmatch(instance):
            return "ports"
        if SCAN_ENABLE_TREE.fullmatch(instance) or instance.startswith("u_"):
            return "other"
        return None

    def assign_units(self):
        self.unit = {}
        flat = set()
        for instance in self.instances:
            if instance in self.physical:
                self.unit[instance] = "physical"
            elif self.is_macro(instance):
                self.unit[instance] = self.named_unit(instance) or "other"
            elif self.on_clock_nets(instance):
                self.unit[instance] = "clock_tree"
            elif self.named_unit(instance):
                self.unit[instance] = self.named_unit(instance)
            elif self.has_state(instance):
                self.unit[instance] = "other"
            else:
                flat.add(instance)

        def end_unit(instance):
            """Unit of a cell where a cone ends; a clock gate counts in the unit that it is named in."""
            if instance == "PIN":
                return None
            unit = self.named_unit(instance) or self.unit[instance]
            return None if unit in ("ports", "clock_tree") else unit

        reached = {}
        for instance in self.flat_order(flat, forward=True):
            units = set()
            for net in self.outputs[instance]:
                for sink, _ in self.sinks[net]:
                    if sink in flat:
                        units |= reached[sink]
                    elif end_unit(sink):
                        units.add(end_unit(sink))
            reached[instance] = frozenset(units)

        sources = {}
        read_side = {}
        for instance in self.flat_order(flat, forward=False):
            units = set()
            read = False
            for _, net in self.inputs[instance]:
                for driver, _ in self.drivers[net]:
                    if driver in flat:
                        units |= sources[driver]
                        read |= read_side[driver]
                    elif driver == "PIN":
                        units.add("ports")
                    else:
                        units.add(self.named_unit(driver) or self.unit[driver])
                        read |= self.is_macro(driver) or bool(READ_SELECT.fullmatch(driver))
            sources[instance] = frozenset(units)
            read_side[instance] = read

        self.read_mux = set()
        for instance in flat:
            reaches = reached[instance]
            driving = sources[instance] - {"ports"} or sources[instance]
            if read_side[instance]:
                unit = "delay_line"
                self.read_mux.add(instance)
            elif len(reaches) == 1:
                unit = next(iter(reaches))
            elif reaches and len(driving) == 1:
                unit = next(iter(driving))
            elif reaches:
                unit = min(reaches, key=UNIT_ORDER.index)
            elif driving:
                unit = min(driving, key=UNIT_ORDER.index)
            else:
                unit = "other"
            self.unit[instance] = unit

    def flat_order(self, flat, forward):
        """Flat cells, each after every flat cell that it drives (forward) or that drives it."""
        def neighbours(instance):
            if forward:
                return [sink for net in self.outputs[instance] for sink, _ in self.sinks[net] if sink in flat]
            return [driver for _, net in self.inputs[instance] for driver, _ in self.drivers[net] if driver in flat]

        order = []
        state = {}
        for start in sorted(flat):
            if start in state:
                continue
            state[start] = "open"
            stack = [(start, iter(neighbours(start)))]
            while stack:
                instance, pending = stack[-1]
                following = next(pending, None)
                if following is None:
                    stack.pop()
                    state[instance] = "done"
                    order.append(instance)
                elif following not in state:
                    state[following] = "open"
                    stack.append((following, iter(neighbours(following))))
                elif state[following] == "open":
                    raise Failure(f"combinational loop through {instance} and {following}")
        return order


# Split

def register_group(instance):
    return REGISTER_SUFFIX.sub("", REGISTER_BITS.sub("[*]", instance))


def clock_kind(instance, design):
    if instance.startswith("sram_clock_buffer"):
        return "macro clock buffers"
    if design.is_gate(instance):
        return "clock gates"
    if instance.startswith("clkbuf_leaf"):
        return "leaf buffers"
    if instance.startswith("clkbuf"):
        return "root and branch buffers"
    return "other cells"


def split(design, rows, activity, figures, allowance_mw):
    only_table = sorted(set(rows) - set(design.instances))
    only_netlist = sorted(set(design.instances) - set(rows))
    if only_table or only_netlist:
        raise Failure(f"the table and the netlist differ: {len(only_table)} instances only in the table "
                      f"({', '.join(only_table[:3])}), {len(only_netlist)} only in the netlist "
                      f"({', '.join(only_netlist[:3])})")
    for instance, row in rows.items():
        if row[0] != design.instances[instance]:
            raise Failure(f"{instance} is {row[0]} in the table and {design.instances[instance]} in the netlist")

    def density(key):
        if key not in activity:
            raise Failure(f"no activity for {key}")
        return activity[key]

    cycles = {port: density(port) / 2 for port in design.clock_ports}
    if not all(cycles.values()):
        raise Failure("a clock port has no transitions in the activity")

    groups = Counter()
    timer_groups = Counter()
    units = defaultdict(Counter)
    macros = {}
    registers = defaultdict(lambda: {"unit": None, "count": 0, "power": 0.0, "clocked": 0.0, "changes": 0.0,
                                     "gated": set(), "clock": set()})
    clock_cells = defaultdict(Counter)
    read_mux = Counter()
    flavours = defaultdict(Counter)

    for instance, (master, internal, switching, leakage, total) in rows.items():
        group = design.group(instance)
        unit = design.unit[instance]
        units[unit]["cells"] += 1
        if group == "physical":
            if total:
                raise Failure(f"{instance} ({master}) has no Liberty but has power in the table")
            continue
        if group != "macro":
            flavour = FLAVOUR.search(master)
            if not flavour:
                raise Failure(f"{instance}: master {master} has no threshold flavour suffix (_R, _L or _SL)")
            flavours[unit][flavour.group(1)] += 1
        timer_groups[group] += internal + switching + leakage
        groups["internal"] += internal
        groups["switching"] += switching
        groups["leakage"] += leakage

        if group == "macro":
            entry = design.macros[master]
            clock_pin = f"{instance}.{entry['clock_pin']}"
            clock_net = design.net_of.get((instance, entry["clock_pin"]))
            if clock_net not in design.clock_of:
                raise Failure(f"{clock_pin} is on no clock net")
            edges = density(clock_pin)
            energy = (entry["rise_j"] + entry["fall_j"]) / 2
            parts = {"macro_clock": edges * energy, "macro_other": internal - edges * energy,
                     "macro_switching": switching, "macro_leakage": leakage,
                     "allowance": allowance_mw.get(master, 0.0) / 1e3}
            if parts["macro_other"] < -TOLERANCE_MW / 1e3:
                raise Failure(f"{instance}: its clock pin's edges take {edges * energy * 1e3:.4f} mW, more than its "
                              f"internal power of {internal * 1e3:.4f} mW")
            macros[instance] = dict(parts, master=master, edges=edges, clock=design.clock_of[clock_net],
                                    table_edges=internal / energy)
            for name, value in parts.items():
                groups[name] += value
                units[unit][name] += value
            continue

        groups[group] += internal + switching
        groups["logic_leakage"] += leakage
        units[unit][group] += internal + switching
        units[unit]["logic_leakage"] += leakage
        if instance in design.read_mux:
            read_mux["cells"] += 1
            read_mux["power"] += total

        if group == "clock":
            clocks = " and ".join(sorted({design.clock_of[net] for net in design.outputs[instance]}))
            clock_cells[clocks, clock_kind(instance, design)]["count"] += 1
            clock_cells[clocks, clock_kind(instance, design)]["power"] += total

        if design.has_state(instance) and not design.is_gate(instance) and unit != "spares":
            units[unit]["registers"] += 1
            clock_pins = [pin for pin, _ in design.inputs[instance] if design.is_clock_pin(instance, pin)]
            if len(clock_pins) != 1:
                raise Failure(f"{instance} has {len(clock_pins)} connected clock pins")
            clock_net = design.net_of[instance, clock_pins[0]]
            if clock_net not in design.clock_of:
                raise Failure(f"{instance}: clock pin {clock_pins[0]} is on no clock net")
            clock = design.clock_of[clock_net]
            record = registers[register_group(instance)]
            record["unit"] = unit
            record["count"] += 1
            record["power"] += total
            record["clock"].add(clock)
            record["gated"].add(clock_net in design.gated)
            record["clocked"] += density(f"{instance}.{clock_pins[0]}") / 2 / cycles[clock]
            for pin in design.output_pins(instance):
                if (instance, pin) in design.net_of:
                    record["changes"] += density(f"{instance}.{pin}") / cycles[clock]
                    break

    table_w = sum(row[4] for row in rows.values())
    allowance_w = groups["allowance"]
    compared = (
        ("power_mw", table_w + allowance_w),
        ("clock_power_mw", timer_groups["clock"]),
        ("sequential_power_mw", timer_groups["sequential"]),
        ("combinational_power_mw", timer_groups["combinational"]),
        ("macro_power_mw", timer_groups["macro"] + allowance_w),
        ("internal_power_mw", groups["internal"]),
        ("switching_power_mw", groups["switching"]),
        ("leakage_power_mw", groups["leakage"]),
    )
    counts = ("cells", "registers")
    return {
        "groups": {name: value * 1e3 for name, value in groups.items()},
        "units": {unit: {name: value if name in counts else value * 1e3 for name, value in entry.items()}
                  for unit, entry in units.items()},
        "macros": macros,
        "registers": registers,
        "clock_cells": clock_cells,
        "read_mux": read_mux,
        "flavours": flavours,
        "cycles": cycles,
        "comparison": [(name, figures[name], value * 1e3) for name, value in compared],
        "total_mw": (table_w + allowance_w) * 1e3,
    }


# Report

def table(header, rows, align=None):
    """A reStructuredText simple table, numbers to the right."""
    cells = [list(header)] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{item:{align[column]}{widths[column]}}" for column, item in enumerate(row)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def heading(text):
    return [text, "-" * len(text), ""]


def mw(value):
    return f"{value:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else ""


def signed_percent(part, whole):
    return f"{100 * part / whole:+.1f}" if whole else ""


def amount(value, than):
    return f"{abs(value):.3f} mW {'more' if value >= 0 else 'less'} than {than}"


def listing(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def against_lines(figures, result, reference, ratio, label):
    """This run's logic by unit and group beside a reference report's, scaled by the clock."""
    name = label[0].upper() + label[1:]
    units = result["units"]
    groups = result["groups"]
    logic = result["total_mw"] - figures["macro_power_mw"]
    earlier = reference["logic"]
    scaled = earlier * ratio

    lines = heading(f"Against {label}")
    lines += paragraph(f"{name}'s logic power, from the report that this script wrote for it, stands beside this "
                       f"run's by unit and by group. ``Scaled`` is {label}'s figure times {ratio:.4f}, this run's "
                       f"core clock frequency over {label}'s, which is what its cells would draw at this run's "
                       f"clock if they switched as often in every cycle. ``Over scaled`` is this run's figure less the "
                       f"scaled one. The macros are left out.")

    rows = []
    grown = []
    added = []
    for key, title, _ in UNITS:
        before = reference["units"][key]
        now = sum(units.get(key, {}).get(part, 0.0) for part in LOGIC_PARTS)
        cells = int(units.get(key, {}).get("cells", 0))
        over = now - before["logic"] * ratio
        rows.append((title, before["cells"], mw(before["logic"]), mw(before["logic"] * ratio), cells, mw(now),
                     f"{over:+.3f}", signed_percent(over, before["logic"] * ratio)))
        change = cells - before["cells"]
        cells_text = f", {abs(change)} cells {'more' if change > 0 else 'fewer'}" if change else ""
        if round(over, 3) > 0:
            grown.append((over, f"{title} ({over:+.3f} mW, {signed_percent(over, before['logic'] * ratio)}%"
                                f"{cells_text})"))
        if round(now - before["logic"], 3) > 0:
            added.append((now - before["logic"], f"{title} ({now - before['logic']:+.3f} mW{cells_text})"))
    cells = sum(int(unit.get("cells", 0)) for unit in units.values())
    rows.append(("Logic", reference["cells"], mw(earlier), mw(scaled), cells, mw(logic), f"{logic - scaled:+.3f}",
                 signed_percent(logic - scaled, scaled)))
    lines += table(("Unit", "Reference cells", "Reference mW", "Scaled mW", "Cells", "mW", "Over scaled (mW)",
                    "Over scaled (%)"), rows)

    rows = []
    grown_groups = []
    for key, title in GROUPS:
        if key not in LOGIC_PARTS:
            continue
        before = reference["groups"][key]
        now = groups.get(key, 0.0)
        over = now - before * ratio
        rows.append((title, mw(before), mw(before * ratio), mw(now), f"{over:+.3f}",
                     signed_percent(over, before * ratio)))
        if round(over, 3) > 0:
            grown_groups.append((over, f"{title.lower()} ({over:+.3f} mW, {signed_percent(over, before * ratio)}%)"))
    rows.append(("Logic", mw(earlier), mw(scaled), mw(logic), f"{logic - scaled:+.3f}",
                 signed_percent(logic - scaled, scaled)))
    lines += table(("Group", "Reference mW", "Scaled mW", "mW", "Over scaled (mW)", "Over scaled (%)"), rows)
    lines += paragraph("Leakage does not follow the clock, but its line is scaled with the others so that the lines "
                       "add up to the scaled logic.")

    owner = f"{label}'s"
    text = (f"Scaled with the clock, {owner} logic of {earlier:.3f} mW becomes {scaled:.3f} mW, so the clock alone "
            f"accounts for {scaled - earlier:+.3f} mW. This run's logic takes {logic:.3f} mW, "
            f"{amount(logic - earlier, owner)} ({signed_percent(logic - earlier, earlier)}%) and "
            f"{amount(logic - scaled, 'the scaled figure')}.")
    if added:
        added.sort(reverse=True)
        text += (f" Against {owner} own figures, the largest increases are in "
                 f"{listing([item for _, item in added[:3]])}.")
    if grown:
        grown.sort(reverse=True)
        text += (f" Units that grew beyond the clock: {listing([item for _, item in grown])}. Every other unit "
                 f"stays within its scaled figure.")
    else:
        text += " No unit grew beyond its scaled figure."
    if grown_groups:
        grown_groups.sort(reverse=True)
        text += f" Groups that grew beyond the clock: {listing([item for _, item in grown_groups])}."
    else:
        text += " No group grew beyond its scaled figure."
    lines += paragraph(text)

    if reference["flavours"] is None:
        lines += paragraph(f"{name}'s report gives no cell counts by threshold flavour, so this run's stand "
                           f"alone in the next section.")
        return lines
    rows = []
    for key, title, _ in UNITS + (("total", "Total", None),):
        if key == "physical":
            continue
        before = reference["flavours"][key]
        if key == "total":
            now = sum(result["flavours"].values(), Counter())
        else:
            now = result["flavours"].get(key, Counter())
        rows.append((title, before["L"], before["SL"], now["L"], now["SL"]))
    lines += table(("Unit", "Reference LVT", "Reference SLVT", "LVT", "SLVT"), rows)
    return lines


def flavour_lines(result):
    lines = heading("Threshold flavours")
    rows = []
    totals = Counter()
    for key, title, _ in UNITS:
        if key == "physical":
            continue
        count = result["flavours"].get(key, Counter())
        cells = sum(count.values())
        totals.update(count)
        rows.append((title, cells, *(count[suffix] for suffix in FLAVOUR_SUFFIXES), percent(count["L"], cells),
                     percent(count["SL"], cells)))
    cells = sum(totals.values())
    rows.append(("Total", cells, *(totals[suffix] for suffix in FLAVOUR_SUFFIXES), percent(totals["L"], cells),
                 percent(totals["SL"], cells)))
    lines += table(FLAVOUR_COLUMNS, rows)

    text = (f"Standard cells count by the suffix of their master (``_R``, ``_L``, ``_SL``). Macros and fill and tap "
            f"cells are left out. Of the {cells} cells, {totals['L']} are LVT ({percent(totals['L'], cells)}%) and "
            f"{totals['SL']} SLVT ({percent(totals['SL'], cells)}%).")
    holding = [(result["flavours"][key]["SL"], f"{title} ({result['flavours'][key]['SL']})")
               for key, title, _ in UNITS if result["flavours"].get(key, Counter())["SL"]]
    if holding:
        holding.sort(key=lambda item: -item[0])
        text += f" The SLVT cells stand in {listing([item for _, item in holding])}."
    else:
        text += " No unit holds an SLVT cell."
    lines += paragraph(text)
    return lines


def report_lines(name, figures, result, macro_types, allowance_mw, reference=None, ratio=None, label=None):
    groups = result["groups"]
    total = result["total_mw"]
    logic = total - figures["macro_power_mw"]
    title = f"Power breakdown of {name}"
    lines = [".. Written by scripts/power_breakdown.py from a sign-off power run", "", title, "=" * len(title), "",
             f":Total: {total:.6f} mW", f":Logic: {logic:.6f} mW", ""]
    lines += paragraph(
        f"The sign-off's power check of ``{name}`` reads {figures['power_mw']:.3f} mW on the workload, over "
        f"{figures['workload_ns'] / 1e3:,.1f} us of activity. This report splits that figure over the cells of "
        f"the routed netlist by group and by unit. The split must add up to the sign-off's ``power_mw``, and each "
        f"group to the sign-off's figure for it, within {TOLERANCE_MW} mW. The logic (``power_mw`` less "
        f"``macro_power_mw``) takes {logic:.3f} mW.")

    lines += heading("By group")
    rows = [(title, mw(groups.get(key, 0.0)), f"{100 * groups.get(key, 0.0) / total:.1f}") for key, title in GROUPS]
    rows.append(("Total", mw(sum(groups.get(key, 0.0) for key, _ in GROUPS)), "100.0"))
    lines += table(("Group", "mW", "Share (%)"), rows)
    lines += paragraph("The clock tree, register and combinational lines hold the internal and switching power of "
                       "the logic, and its leakage stands on a line of its own. A register's clock pin counts with "
                       "the register.")
    for master, entry in sorted(macro_types.items()):
        count = sum(1 for macro in result["macros"].values() if macro["master"] == master)
        if not count:
            continue
        each = allowance_mw.get(master, 0.0)
        macros = f"the one ``{master}`` macro" if count == 1 else f"each of the {count} ``{master}`` macros"
        lines += paragraph(f"IR allowance: {each:.3f} mW for {macros}, {each * count:.3f} mW in all. The sign-off "
                           f"adds it to the macros' power for the IR analysis, and it is not power drawn on the "
                           f"workload.")
        lines += paragraph(f"Macro clock energy: {(entry['rise_j'] + entry['fall_j']) / 2 * 1e12:.3f} pJ per edge "
                           f"at the ``{master}`` clock pin ({entry['rise_j'] * 1e12:.3f} pJ rising, "
                           f"{entry['fall_j'] * 1e12:.3f} pJ falling), whatever the chip enable.")

    lines += heading("Against the sign-off's figures")
    rows = [(f"``{figure}``", mw(sign_off), mw(value), f"{value - sign_off:+.6f}")
            for figure, sign_off, value in result["comparison"]]
    lines += table(("Figure", "Sign-off (mW)", "Split (mW)", "Difference (mW)"), rows)

    lines += heading("By unit")
    rows = []
    for key, title, _ in UNITS:
        unit = result["units"].get(key, {})
        parts = [unit.get(part, 0.0) for part in LOGIC_PARTS]
        macro = sum(unit.get(part, 0.0) for part in MACRO_PARTS)
        rows.append((title, int(unit.get("cells", 0)), int(unit.get("registers", 0)), *map(mw, parts), mw(macro),
                     mw(sum(parts) + macro)))
    allowance = groups.get("allowance", 0.0)
    rows.append(("IR allowance", "", "", "", "", "", "", mw(allowance), mw(allowance)))
    rows.append(("Total", sum(int(unit.get("cells", 0)) for unit in result["units"].values()),
                 sum(int(unit.get("registers", 0)) for unit in result["units"].values()),
                 *(mw(groups.get(part, 0.0)) for part in LOGIC_PARTS),
                 mw(sum(groups.get(part, 0.0) for part in MACRO_PARTS) + allowance), mw(total)))
    lines += table(("Unit", "Cells", "Registers", "Clock", "Sequential", "Combinational", "Leakage", "Macros",
                    "Total (mW)"), rows)
    read_mux = result["read_mux"]
    lines += paragraph(f"The read mux counts in the delay line, with {int(read_mux['cells'])} cells and "
                       f"{read_mux['power'] * 1e3:.3f} mW. The RTL writes it in the output stage (``read_word`` of "
                       f"``out_stage``), in front of the output register. ``Registers`` counts the flip-flops "
                       f"other than spares.")
    lines += paragraph("Each cell counts in one unit, by the first of these rules that applies to it:")
    rules = (
        "A cell without Liberty is a fill or tap cell.",
        "A macro counts in the unit of its instance name.",
        "A cell whose every output drives a clock net is in the clock tree. The clock nets are traced from each "
        "clock port through buffers, logic and the clock input of clock gates, so the tree's buffers, the macro "
        "clock buffers and the clock gates count here.",
        "A cell whose name begins with a unit's instance name (``u_kes.`` and so on) counts in that unit. Cells "
        "named ``spare_*`` are spares, and ``input*``, ``output*``, ``scan_in_port*`` and ``scan_en_port*`` are "
        "port buffers. The scan enable tree (``scan_en_root``, ``scan_en_branch_*``, ``scan_en_leaf_*``) and every "
        "other ``u_*`` name, the reset synchronizers and in-reset flags, go to the line of the rest.",
        "A register with a flat name goes to the line of the rest.",
        "A combinational cell with a flat name (``_12345_``, ``rebuffer*``, ``hold*``, ``load_slew*``) counts in "
        "the delay line when a macro's read data or ``u_delay_line.dl_rd_sel`` is in its input cone, since that "
        "is the read mux. Otherwise it counts in the unit of the registers, macros and clock gates that its output "
        "cone reaches. A cone that reaches several units goes to the unit that drives its input cone, if that is "
        "one unit, and else to the first unit reached in the order of the table. A cone that reaches none, "
        "because it ends at output ports, goes to the unit that drives it.",
    )
    for number, rule in enumerate(rules, 1):
        wrapped = textwrap.wrap(rule, 96)
        lines += [f"{number}. {wrapped[0]}"] + [f"   {line}" for line in wrapped[1:]]
    lines += [""]
    if reference:
        lines += against_lines(figures, result, reference, ratio, label)
    lines += flavour_lines(result)

    lines += heading("Macros")
    seconds = figures["workload_ns"] * 1e-9
    rows = []
    for instance, macro in sorted(result["macros"].items()):
        parts = [macro[part] * 1e3 for part in MACRO_PARTS + ("allowance",)]
        rows.append((f"``{instance}``", f"{macro['edges'] / result['cycles'][macro['clock']]:.3f}",
                     f"{macro['edges'] * seconds:,.0f}", f"{macro['table_edges'] * seconds:,.0f}", *map(mw, parts),
                     mw(sum(parts))))
    lines += table(("Instance", "Edges a cycle", "Edges", "Edges (table)", "Clock", "Other internal", "Switching",
                    "Leakage", "Allowance", "Total (mW)"), rows)
    lines += paragraph("``Edges`` are the clock pin's transitions over the workload in the sign-off's activity, "
                       "and ``Edges a cycle`` divides them by the cycles of the pin's clock, so an ungated pin shows "
                       "2. ``Edges (table)`` is the macro's internal power over the energy per edge, the count that "
                       "the table implies if the clock pin alone drew internal power. ``Other internal`` is the "
                       "internal power beyond the clock pin's edges.")

    lines += heading("Clock tree")
    clock = sum(entry["power"] for entry in result["clock_cells"].values())
    rows = [(clocks, kind, entry["count"], mw(entry["power"] * 1e3),
             f"{100 * entry['power'] / clock:.1f}" if clock else "")
            for (clocks, kind), entry in sorted(result["clock_cells"].items())]
    lines += table(("Clock", "Cells", "Count", "mW", "% of clock tree"), rows, ["<", "<", ">", ">", ">"])
    lines += paragraph("The clock tree's power here includes its leakage.")

    lines += heading("Register groups")
    rows = []
    for group, record in sorted(result["registers"].items(), key=lambda item: -item[1]["power"])[:REGISTER_ROWS]:
        gated = {frozenset({True}): "yes", frozenset({False}): "no"}.get(frozenset(record["gated"]), "part")
        rows.append((f"``{group}``", UNIT_TITLES[record["unit"]], " ".join(sorted(record["clock"])), gated,
                     record["count"], mw(record["power"] * 1e3), f"{record['power'] * 1e6 / record['count']:.2f}",
                     f"{record['clocked'] / record['count']:.3f}", f"{record['changes'] / record['count']:.3f}"))
    lines += table(("Registers", "Unit", "Clock", "Gated", "Count", "mW", "uW each", "Clocked", "Changes"), rows,
                   ["<", "<", "<", "<", ">", ">", ">", ">", ">"])
    lines += paragraph(f"These are the {REGISTER_ROWS} register groups with the most power, leakage included. A "
                       "group is one RTL signal with all its bits. ``Clocked`` is the share of its clock's cycles in "
                       "which the registers' clock pins see an edge, 1 for an ungated clock. ``Changes`` is the "
                       "mean of the outputs' transitions over the same cycles. A register that takes new random "
                       "data on every edge shows about 0.5, so a group that is clocked far more often than it "
                       "changes loads seldom and can be gated.")
    return lines


# Commands

def split_command(arguments):
    # A report that does not add up is never left where a view could be taken from.
    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    if (arguments.reference is None) != (arguments.reference_clock_ratio is None):
        raise Failure("--reference and --reference-clock-ratio go together")
    reference = read_reference(arguments.reference) if arguments.reference else None
    ratio = number(arguments.reference_clock_ratio, "--reference-clock-ratio") if reference else None
    if reference and ratio <= 0:
        raise Failure(f"the reference clock ratio {ratio} is not a positive number")
    rows = read_table(arguments.instances)
    name, figures = read_figures(arguments.figures)
    activity = read_activity(arguments.activity)
    allowance_mw = read_allowance(arguments.config)
    macro_types = read_macro_liberty(arguments.macro_liberty)
    instances, ports, nets = read_def(arguments.netlist)
    cells = read_liberty(list(arguments.liberty) + [arguments.macro_liberty], set(instances.values()))
    design = Design(instances, ports, nets, cells, macro_types)
    design.trace_clocks()
    design.assign_units()
    result = split(design, rows, activity, figures, allowance_mw)

    differing = [(figure, sign_off, value) for figure, sign_off, value in result["comparison"]
                 if abs(value - sign_off) > TOLERANCE_MW]
    for figure, sign_off, value in differing:
        print(f"power breakdown: {figure} is {value:.6f} mW in the split and {sign_off:.6f} mW in the sign-off, "
              f"{value - sign_off:+.6f} mW apart")
    if differing:
        raise Failure(f"{len(differing)} figures differ by more than {TOLERANCE_MW} mW, no report written")
    lines = report_lines(name, figures, result, macro_types, allowance_mw, reference, ratio,
                         arguments.reference_label)
    out.write_text("\n".join(lines), encoding="utf-8")
    logic = result["total_mw"] - figures["macro_power_mw"]
    print(f"power breakdown: {result['total_mw']:.3f} mW, logic {logic:.3f} mW, "
          f"every figure within {TOLERANCE_MW} mW of the sign-off's; report in {arguments.out}")
    if reference:
        scaled = reference["logic"] * ratio
        print(f"power breakdown: {arguments.reference_label}'s logic of {reference['logic']:.3f} mW scaled by "
              f"{ratio:.6f} is {scaled:.3f} mW, this run's is {logic - scaled:+.3f} mW from it")


def agree_command(arguments):
    """The report's total against the power_mw of another run of the same netlist."""
    text = Path(arguments.report).read_text(encoding="utf-8")
    found = re.findall(r"^:Total: (\S+) mW$", text, re.M)
    if len(found) != 1:
        raise Failure(f"{arguments.report}: no single ':Total:' line")
    total = number(found[0], arguments.report)
    _, figures = read_figures(arguments.figures)
    difference = total - figures["power_mw"]
    if abs(difference) > TOLERANCE_MW:
        raise Failure(f"the report's total of {total:.6f} mW and power_mw of {figures['power_mw']:.6f} mW in "
                      f"{arguments.figures} are {difference:+.6f} mW apart")
    print(f"power breakdown: the report's total of {total:.3f} mW matches power_mw in {arguments.figures} "
          f"within {TOLERANCE_MW} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    split_parser = commands.add_parser("split", help="write the report of one sign-off power run")
    split_parser.add_argument("--instances", required=True, help="instance power table of the power check")
    split_parser.add_argument("--figures", required=True, help="report.json of the same run")
    split_parser.add_argument("--activity", required=True, help="activity that the power check annotated")
    split_parser.add_argument("--netlist", required=True, help="routed DEF that the sign-off read")
    split_parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty files")
    split_parser.add_argument("--macro-liberty", required=True, help="Liberty of the macro")
    split_parser.add_argument("--config", required=True, help="sign-off configuration holding power.macro_mw")
    split_parser.add_argument("--out", required=True, help="report to write")
    split_parser.add_argument("--reference", help="an earlier report of this script to compare the logic with")
    split_parser.add_argument("--reference-clock-ratio",
                              help="this run's core clock frequency over the reference's")
    split_parser.add_argument("--reference-label", default="the reference", help="name of the reference in the text")

    agree_parser = commands.add_parser("agree", help="compare a report's total with another run's power_mw")
    agree_parser.add_argument("--report", required=True)
    agree_parser.add_argument("--figures", required=True)

    arguments = parser.parse_args()
    try:
        (split_command if arguments.command == "split" else agree_command)(arguments)
    except (Failure, OSError) as error:
        print(f"power breakdown: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
