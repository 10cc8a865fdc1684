#!/usr/bin/env python3
"""Find the registers, outputs and macro pins whose function differs between two netlists."""

import argparse
import gzip
import os
import random
import re
import sys
import time


class CompareError(Exception):
    pass


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect_operand_start():
        kind, value = peek()
        return kind in ("name", "const") or value in ("(", "!")

    def unary():
        kind, value = take() if position < len(tokens) else (None, None)
        if (kind, value) == ("op", "!"):
            node = ("not", unary())
        elif value == "(":
            node = either()
            if peek() != ("op", ")"):
                raise CompareError(f"unbalanced function '{text}'")
            take()
        elif kind == "name":
            node = ("pin", value)
        elif kind == "const":
            node = ("const", int(value))
        else:
            raise CompareError(f"cannot parse function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def both():
        node = exclusive()
        while True:
            if peek()[1] in ("*", "&"):
                take()
                node = ("and", node, exclusive())
            elif expect_operand_start():
                node = ("and", node, exclusive())
            else:
                return node

    def either():
        node = both()
        while peek()[1] in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise CompareError(f"cannot parse function '{text}'")
    return tree


PARSED = {}


def parsed_function(text, owner):
    if text not in PARSED:
        try:
            PARSED[text] = parse_function(text)
        except CompareError as error:
            raise CompareError(f"{owner}: {error}")
    return PARSED[text]


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_pins(child, found)
    return found


def function_code(tree, operand):
    kind = tree[0]
    if kind == "pin":
        return operand(tree[1])
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M^{function_code(tree[1], operand)})"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({function_code(tree[1], operand)}{symbol}{function_code(tree[2], operand)})"


def function_value(tree, values):
    code = function_code(tree, lambda pin: str(values[pin]))
    return eval(code, {"M": 1})


# Liberty reader

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.ff = None
        self.latch = None
        self.memory = False
        self.attributes = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.attributes = {}

    @property
    def direction(self):
        return self.attributes.get("direction", "")


LIBERTY_STATEMENT = re.compile(
    r"\s*(?:(\w+)\s*\(([^)]*)\)\s*\{"
    r"|(\})"
    r"|(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*(?:;|$)"
    r"|(\w+)\s*\(([^)]*)\)\s*;?"
    r"|(\S))")

KEPT_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "type"}


def liberty_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ").split("\n")


def read_liberty(path, cells):
    stack = []
    types = {}
    skip_depth = 0
    for line in liberty_lines(path):
        if skip_depth:
            opened = line.count("{")
            closed = line.count("}")
            if closed < skip_depth + opened:
                skip_depth += opened - closed
                continue
        for match in LIBERTY_STATEMENT.finditer(line):
            group, arguments, close, key, value, complex_key, complex_value, stray = match.groups()
            if skip_depth:
                if close:
                    skip_depth -= 1
                    if not skip_depth:
                        stack.pop()
                elif group or stray == "{":
                    skip_depth += 1
                continue
            if group:
                name = arguments.strip().strip('"')
                node = None
                parent = stack[-1][1] if stack else None
                if group not in KEPT_GROUPS:
                    if group == "memory" and isinstance(parent, Cell):
                        parent.memory = True
                    if group == "statetable" and isinstance(parent, Cell):
                        parent.attributes["statetable"] = True
                    stack.append((group, None))
                    skip_depth = 1
                    continue
                if group == "cell":
                    node = cells[name] = Cell(name)
                elif group == "pin" and isinstance(parent, Cell):
                    node = parent.pins.setdefault(name, Pin(name))
                elif group == "pin" and isinstance(parent, Pin):
                    node = Pin(name)
                elif group == "bus" and isinstance(parent, Cell):
                    node = parent.buses.setdefault(name, Pin(name))
                elif group in ("ff", "latch") and isinstance(parent, Cell):
                    node = {"variables": [part.strip() for part in name.split(",")]}
                    setattr(parent, group, node)
                elif group == "type":
                    node = types.setdefault(name, {})
                else:
                    node = {}
                stack.append((group, node))
            elif close:
                if not stack:
                    raise CompareError(f"{path}: unbalanced braces")
                stack.pop()
            elif key:
                if not stack:
                    continue
                node = stack[-1][1]
                value = value.strip().strip('"')
                if isinstance(node, Pin):
                    node.attributes[key] = value
                elif isinstance(node, Cell):
                    node.attributes[key] = value
                elif isinstance(node, dict):
                    node[key] = value
            elif stray and stray not in ";":
                raise CompareError(f"{path}: cannot read '{line.strip()[:60]}'")
    if stack:
        raise CompareError(f"{path}: file ends inside a group")

    # bus widths from their types
    for cell in cells.values():
        for bus in cell.buses.values():
            if "bits" in bus.attributes:
                continue
            kind = types.get(bus.attributes.get("bus_type", ""))
            if kind is None:
                raise CompareError(f"{path}: bus {cell.name}/{bus.name} has no known type")
            first = int(kind.get("bit_from", 0))
            last = int(kind.get("bit_to", 0))
            step = -1 if first > last else 1
            bus.attributes["bits"] = list(range(first, last + step, step))


# Verilog reader

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Instance:
    def __init__(self, cell, name, offset):
        self.cell = cell
        self.name = name
        self.offset = offset
        self.connections = {}


class Netlist:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.module = None
        self.ports = {}
        self.port_bits = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def where(self, offset):
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CompareError(f"constant {text} holds x or z")
    value = int(digits, radix)
    width = int(size) if size else max(value.bit_length(), 1)
    return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(width - 1, -1, -1)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")

    # comments out, line numbers kept
    def blank(match):
        return "\n" * match.group().count("\n") or " "

    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", blank, text, flags=re.S)

    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, sized, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped, match.start()))
        elif name is not None:
            tokens.append(("name", name, match.start()))
        elif sized is not None:
            tokens.append(("const", sized, match.start()))
        elif number is not None:
            tokens.append(("number", number, match.start()))
        else:
            tokens.append(("symbol", symbol, match.start()))

    netlist = Netlist(path, text)
    position = 0

    def fail(message):
        offset = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise CompareError(f"{netlist.where(offset)}: {message}")

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        kind, value, _ = tokens[position]
        if expected is not None and value != expected:
            fail(f"expected '{expected}', found '{value}'")
        position += 1
        return kind, value

    def take_name():
        kind, value = take()
        if kind != "name":
            fail(f"expected a name, found '{value}'")
        return value

    def take_range():
        take("[")
        first = int(take()[1])
        take(":")
        last = int(take()[1])
        take("]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def expression():
        if peek() == "{":
            take("{")
            if tokens[position][0] == "number" and tokens[position + 1][1] == "{":
                count = int(take()[1])
                inner = expression()
                take("}")
                return inner * count
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        kind, value = take()
        if kind == "const":
            return constant_bits(value)
        if kind != "name":
            fail(f"cannot read connection at '{value}'")
        if peek() == "[":
            take("[")
            first = int(take()[1])
            if peek() == ":":
                take(":")
                last = int(take()[1])
                take("]")
                step = -1 if first > last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            take("]")
            return [f"{value}[{first}]"]
        if value in netlist.vectors:
            return [f"{value}[{index}]" for index in netlist.vectors[value]]
        return [value]

    # module header
    while position < len(tokens) and peek() != "module":
        fail(f"unparsed text '{peek()}' before the module")
    take("module")
    netlist.module = take_name()
    take("(")
    while peek() != ")":
        if peek() in ("input", "output", "inout"):
            fail("ANSI port lists are not read")
        take_name()
        if peek() == ",":
            take(",")
    take(")")
    take(";")

    # module body
    while True:
        word = peek()
        if word is None:
            fail("no endmodule")
        start = position
        if word == "endmodule":
            take()
            break
        if word in ("input", "output", "inout", "wire"):
            take()
            bits = take_range() if peek() == "[" else None
            while True:
                name = take_name()
                if bits is not None:
                    netlist.vectors[name] = bits
                if word != "wire":
                    netlist.ports[name] = word
                    netlist.port_bits[name] = [f"{name}[{index}]" for index in bits] if bits else [name]
                if peek() == ",":
                    take(",")
                    continue
                break
            take(";")
        elif word == "assign":
            take()
            while True:
                target = expression()
                take("=")
                source = expression()
                if len(target) != len(source):
                    fail("assign widths differ")
                netlist.assigns.extend(zip(target, source))
                if peek() == ",":
                    take(",")
                    continue
                break
            take(";")
        elif tokens[position][0] == "name" and position + 1 < len(tokens) and tokens[position + 1][0] == "name":
            cell = take_name()
            if peek() == "#":
                fail(f"parameters on instance of {cell} are not read")
            instance = Instance(cell, take_name(), tokens[start][2])
            take("(")
            while peek() != ")":
                if peek() != ".":
                    fail(f"positional connection on {instance.name}")
                take(".")
                pin = take_name()
                take("(")
                instance.connections[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append(instance)
        else:
            fail(f"unparsed statement at '{word}'")
    if position != len(tokens):
        fail("text after endmodule")
    return netlist


# Netlist model

class Model:
    """Gates of one netlist in topological order, as lines of Python."""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.nets = {"1'b0": 0, "1'b1": 1}
        self.names = ["1'b0", "1'b1"]
        self.driver = {}
        self.free = {}
        self.held = {}
        self.gates = []
        self.points = {}
        self.clocks = {}
        self.registers = set()
        self.macros = set()
        self.physical = {}
        self.build(held)

    def net(self, key):
        index = self.nets.get(key)
        if index is None:
            index = len(self.names)
            self.nets[key] = index
            self.names.append(key)
        return index

    def drive(self, key, driver):
        index = self.net(key)
        if index < 2:
            raise CompareError(f"{self.netlist.path}: {driver} drives a constant")
        if index in self.driver:
            raise CompareError(f"{self.netlist.path}: net {key} has two drivers, {self.driver[index]} and {driver}")
        self.driver[index] = driver
        return index

    def add_gate(self, output, inputs, code, label):
        self.gates.append((output, inputs, code, label))

    def pin_bits(self, instance, cell, pin_name):
        bits = instance.connections.get(pin_name, [])
        if pin_name in cell.buses:
            indices = cell.buses[pin_name].attributes["bits"]
            if bits and len(bits) != len(indices):
                raise CompareError(f"{self.netlist.where(instance.offset)}: {instance.name}/{pin_name} has {len(bits)} bits, cell has {len(indices)}")
            return [(f"{pin_name}[{index}]", bit) for index, bit in zip(indices, bits)]
        if len(bits) > 1:
            raise CompareError(f"{self.netlist.where(instance.offset)}: {instance.name}/{pin_name} takes {len(bits)} bits")
        return [(pin_name, bits[0])] if bits else []

    def build(self, held):
        netlist = self.netlist
        path = netlist.path

        # ports
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits[name]:
                if direction == "input":
                    index = self.drive(bit, f"input {bit}")
                    if name in held or bit in held:
                        self.held[index] = held.get(bit, held.get(name))
                    else:
                        self.free[index] = f"port {bit}"
                elif direction == "output":
                    self.points[f"output {bit}"] = self.net(bit)
                else:
                    raise CompareError(f"{path}: inout port {name} is not handled")
        inputs = {bit for name, bits in netlist.port_bits.items() if netlist.ports[name] == "input" for bit in bits}
        for name in held:
            if netlist.ports.get(name) != "input" and name not in inputs:
                raise CompareError(f"{path}: held input {name} is not an input port")

        for target, source in netlist.assigns:
            output = self.drive(target, f"assign {target}")
            self.add_gate(output, [self.net(source)], f"v[{self.net(source)}]", f"assign {target}")

        flops = []
        gating = []
        macros = []
        for instance in netlist.instances:
            cell = self.cells.get(instance.cell)

            # Tap cells have no Liberty view and no pins, so they are counted and skipped.
            if cell is None:
                if not instance.connections:
                    self.physical[instance.cell] = self.physical.get(instance.cell, 0) + 1
                    continue
                raise CompareError(f"{self.netlist.where(instance.offset)}: unknown cell {instance.cell} ({instance.name})")
            for pin in instance.connections:
                if pin not in cell.pins and pin not in cell.buses:
                    raise CompareError(f"{self.netlist.where(instance.offset)}: cell {cell.name} has no pin {pin}")
            if cell.memory or cell.attributes.get("is_macro_cell") == "true":
                macros.append((instance, cell))
            elif "clock_gating_integrated_cell" in cell.attributes:
                gating.append((instance, cell))
            elif cell.ff is not None:
                flops.append((instance, cell))
            elif cell.latch is not None or cell.attributes.get("statetable"):
                raise CompareError(f"{self.netlist.where(instance.offset)}: latch cell {cell.name} is not handled")
            else:
                self.add_logic(instance, cell)

        for instance, cell in gating:
            self.add_gating(instance, cell)
        for instance, cell in macros:
            self.add_macro(instance, cell)
        for instance, cell in flops:
            self.add_flop(instance, cell)

        self.order()

    def connected(self, instance, cell, pin):
        bits = self.pin_bits(instance, cell, pin)
        if not bits:
            raise CompareError(f"{self.netlist.where(instance.offset)}: {instance.name}/{pin} is unconnected")
        return self.net(bits[0][1])

    def add_logic(self, instance, cell):
        for pin in cell.pins.values():
            if pin.direction != "output":
                continue
            if "function" not in pin.attributes:
                raise CompareError(f"{self.netlist.where(instance.offset)}: {cell.name}/{pin.name} has no function")
            if "three_state" in pin.attributes:
                raise CompareError(f"{self.netlist.where(instance.offset)}: three-state cell {cell.name}")
            bits = self.pin_bits(instance, cell, pin.name)
            if not bits:
                continue
            tree = parsed_function(pin.attributes["function"], f"{cell.name}/{pin.name}")
            inputs = {name: self.connected(instance, cell, name) for name in function_pins(tree)}
            output = self.drive(bits[0][1], f"{instance.name}/{pin.name}")
            code = function_code(tree, lambda name: f"v[{inputs[name]}]")
            self.add_gate(output, list(inputs.values()), code, instance.name)

    def gating_pins(self, instance, cell):
        roles = {}
        for pin in cell.pins.values():
            for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"):
                if pin.attributes.get(role) == "true":
                    roles[role] = pin.name
        if "clock_gate_enable_pin" not in roles or "clock_gate_clock_pin" not in roles or "clock_gate_out_pin" not in roles:
            raise CompareError(f"{self.netlist.where(instance.offset)}: clock gate {cell.name} lacks its pin roles")
        return roles

    def add_gating(self, instance, cell):
        roles = self.gating_pins(instance, cell)
        enable = [self.connected(instance, cell, roles["clock_gate_enable_pin"])]
        if "clock_gate_test_pin" in roles:
            enable.append(self.connected(instance, cell, roles["clock_gate_test_pin"]))
        clock = self.connected(instance, cell, roles["clock_gate_clock_pin"])
        bits = self.pin_bits(instance, cell, roles["clock_gate_out_pin"])
        if not bits:
            return
        output = self.drive(bits[0][1], f"{instance.name}/{roles['clock_gate_out_pin']}")

        # The gated clock only needs a value for the clock tree behind it. The
        # registers take the gate's enable from trace_clock.
        enable_code = "|".join(f"v[{index}]" for index in enable)
        self.add_gate(output, enable + [clock], f"(v[{clock}]&({enable_code}))", instance.name)

    def add_macro(self, instance, cell):
        self.macros.add(instance.name)
        for group in list(cell.pins.values()) + list(cell.buses.values()):
            for bit_pin, bit in self.pin_bits(instance, cell, group.name):
                name = f"{instance.name}/{bit_pin}"
                if group.direction == "output":
                    self.free[self.drive(bit, f"macro {name}")] = f"macro {name}"
                elif group.direction == "input":
                    if group.attributes.get("clock") == "true":
                        self.clocks[f"clock {name}"] = (instance, self.net(bit))
                    else:
                        self.points[f"macro {name}"] = self.net(bit)
                else:
                    raise CompareError(f"{self.netlist.where(instance.offset)}: {cell.name}/{group.name} is {group.direction or 'without direction'}")

    def add_flop(self, instance, cell):
        ff = cell.ff
        if len(ff["variables"]) != 2 or "next_state" not in ff or "clocked_on" not in ff:
            raise CompareError(f"{self.netlist.where(instance.offset)}: flop {cell.name} has an ff group that is not read")
        if "D" not in cell.pins:
            raise CompareError(f"{self.netlist.where(instance.offset)}: flop {cell.name} has no D pin")
        stored, inverse = ff["variables"]
        next_state = parsed_function(ff["next_state"], cell.name)

        # polarity of the stored variable against D, other pins low
        pins = function_pins(next_state)
        low = {name: 0 for name in pins}
        high = dict(low, D=1)
        polarity = (function_value(next_state, low), function_value(next_state, high))
        if polarity not in ((0, 1), (1, 0)):
            raise CompareError(f"{self.netlist.where(instance.offset)}: flop {cell.name} does not load D with other pins low")
        inverted = polarity == (1, 0)

        name = instance.name
        self.registers.add(name)
        state = self.net(f"register {name}")
        self.free[state] = f"register {name}"
        self.driver[state] = f"register {name}"
        stored_code = f"(M^v[{state}])" if inverted else f"v[{state}]"
        variable_code = {stored: stored_code, inverse: f"(M^{stored_code})"}

        def operand(inputs):
            def code(pin_name):
                if pin_name in variable_code:
                    return variable_code[pin_name]
                return f"v[{inputs[pin_name]}]"
            return code

        # outputs
        for pin in cell.pins.values():
            if pin.direction != "output":
                continue
            bits = self.pin_bits(instance, cell, pin.name)
            if not bits:
                continue
            if "function" not in pin.attributes:
                raise CompareError(f"{self.netlist.where(instance.offset)}: {cell.name}/{pin.name} has no function")
            tree = parsed_function(pin.attributes["function"], f"{cell.name}/{pin.name}")
            inputs = {pin_name: self.connected(instance, cell, pin_name)
                      for pin_name in function_pins(tree) if pin_name not in variable_code}
            output = self.drive(bits[0][1], f"{name}/{pin.name}")
            self.add_gate(output, list(inputs.values()) + [state], function_code(tree, operand(inputs)), name)

        # next state with asynchronous controls folded in
        inputs = {pin_name: self.connected(instance, cell, pin_name) for pin_name in pins if pin_name not in variable_code}
        code = function_code(next_state, operand(inputs))
        for attribute, value in (("clear", "0"), ("preset", "M")):
            if attribute in ff:
                tree = parsed_function(ff[attribute], cell.name)
                control = {pin_name: self.connected(instance, cell, pin_name) for pin_name in function_pins(tree)}
                inputs.update(control)
                condition = function_code(tree, operand(control))
                code = f"(({condition}&{value})|((M^{condition})&{code}))"
        if inverted:
            code = f"(M^{code})"

        clocks = function_pins(parsed_function(ff["clocked_on"], cell.name))
        if len(clocks) != 1:
            raise CompareError(f"{self.netlist.where(instance.offset)}: flop {cell.name} has clock '{ff['clocked_on']}'")
        self.clocks[f"register {name}"] = (instance, self.connected(instance, cell, clocks.pop()), code, list(inputs.values()) + [state], state)

    def trace_clock(self, point, index):
        """Follow a clock through buffers, inverters and clock gates to its port."""
        enables = []
        inverted = False
        seen = set()
        while True:
            if index in seen:
                raise CompareError(f"{self.netlist.path}: clock of {point} runs in a loop")
            seen.add(index)
            driver = self.driver.get(index)
            if driver is None:
                raise CompareError(f"{self.netlist.path}: clock of {point} is undriven at {self.names[index]}")
            if driver.startswith("input "):
                return driver[6:], inverted, enables
            gate = self.gate_of.get(index)
            if gate is None:
                raise CompareError(f"{self.netlist.path}: clock of {point} comes from {driver}")
            output, inputs, code, label = gate
            cell = self.cells[self.instance_cells[label]] if label in self.instance_cells else None
            if cell is not None and "clock_gating_integrated_cell" in cell.attributes:
                *enable, clock = inputs
                enables.append(enable)
                index = clock
                continue
            if len(set(inputs)) != 1:
                raise CompareError(f"{self.netlist.path}: clock of {point} passes through {label}, which is not a buffer or inverter")
            source = inputs[0]
            values = [eval(code.replace(f"v[{source}]", str(bit)), {"M": 1}) for bit in (0, 1)]
            if values == [0, 1]:
                pass
            elif values == [1, 0]:
                inverted = not inverted
            else:
                raise CompareError(f"{self.netlist.path}: clock of {point} passes through {label}, which is not a buffer or inverter")
            index = source

    def order(self):
        netlist = self.netlist
        self.instance_cells = {instance.name: instance.cell for instance in netlist.instances}
        self.gate_of = {gate[0]: gate for gate in self.gates}

        # compare points for clocked elements
        self.roots = {}
        for point, entry in self.clocks.items():
            root, inverted, enables = self.trace_clock(point, entry[1])
            self.roots[point] = f"{'!' if inverted else ''}{root}"
            enable_codes = ["(" + "|".join(f"v[{index}]" for index in enable) + ")" for enable in enables]
            enable_inputs = [index for enable in enables for index in enable]
            output = self.net(f"point {point}")
            if point.startswith("register "):
                _, _, code, inputs, state = entry
                if enable_codes:
                    enable_code = "&".join(enable_codes)
                    code = f"(({enable_code}&{code})|((M^({enable_code}))&v[{state}]))"
                self.add_gate(output, inputs + enable_inputs, code, point)
            else:
                self.add_gate(output, enable_inputs, "&".join(enable_codes) or "M", point)
            self.points[point] = output
        self.gate_of = {gate[0]: gate for gate in self.gates}

        # every input must have a driver
        used = {index for gate in self.gates for index in gate[1]} | set(self.points.values())
        missing = sorted(self.names[index] for index in used if index >= 2 and index not in self.driver and index not in self.gate_of)
        if missing:
            raise CompareError(f"{netlist.path}: {len(missing)} nets have no driver, for example {', '.join(missing[:5])}")

        # topological order
        waiting = {}
        readers = {}
        for position, (output, inputs, _, _) in enumerate(self.gates):
            pending = {index for index in inputs if index in self.gate_of}
            waiting[position] = len(pending)
            for index in pending:
                readers.setdefault(index, []).append(position)
        ready = [position for position, count in waiting.items() if count == 0]
        ordered = []
        while ready:
            position = ready.pop()
            ordered.append(self.gates[position])
            for reader in readers.get(self.gates[position][0], ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(ordered) != len(self.gates):
            stuck = [self.gates[position][3] for position, count in waiting.items() if count][:5]
            raise CompareError(f"{netlist.path}: combinational loop through {len(self.gates) - len(ordered)} gates, for example {', '.join(stuck)}")
        self.gates = ordered
        self.gate_of = {gate[0]: gate for gate in self.gates}
        self.position = {gate[0]: position for position, gate in enumerate(self.gates)}

        lines = ["def evaluate(v, M):"] + [f"    v[{output}] = {code}" for output, _, code, _ in self.gates]
        scope = {}
        exec(compile("\n".join(lines) + "\n", netlist.path, "exec"), scope)
        self.evaluate = scope["evaluate"]

    def simulate(self, values, mask):
        v = [0] * len(self.names)
        v[1] = mask
        for index, name in self.free.items():
            v[index] = values[name]
        for index, level in self.held.items():
            v[index] = mask if level else 0
        self.evaluate(v, mask)
        return v

    def supports(self, limit):
        """Free inputs under each compare point, or None past the limit."""
        support = {index: frozenset((name,)) for index, name in self.free.items()}
        for index in self.held:
            support[index] = frozenset()
        support[0] = support[1] = frozenset()
        for output, inputs, _, _ in self.gates:
            merged = set()
            for index in inputs:
                part = support[index]
                if part is None:
                    merged = None
                    break
                merged |= part
                if len(merged) > limit:
                    merged = None
                    break
            support[output] = None if merged is None else frozenset(merged)
        return {point: support[index] for point, index in self.points.items()}

    def cone(self, index):
        found = set()
        stack = [index]
        while stack:
            net = stack.pop()
            if net in found or net not in self.gate_of:
                continue
            found.add(net)
            stack.extend(self.gate_of[net][1])
        return sorted(found, key=self.position.get)

    def evaluate_cone(self, index, values, mask):
        v = {0: 0, 1: mask}
        for net, name in self.free.items():
            if name in values:
                v[net] = values[name]
        for net, level in self.held.items():
            v[net] = mask if level else 0
        lines = [f"    v[{net}] = {self.gate_of[net][2]}" for net in self.cone(index)]
        scope = {}
        exec("def evaluate(v, M):\n" + "\n".join(lines or ["    pass"]) + "\n", scope)
        scope["evaluate"](v, mask)
        return v.get(index, 0)


# Comparison

def random_values(names, seed, round_number, width, bias):
    values = {}
    for name in names:
        generator = random.Random(f"{seed}:{round_number}:{name}")
        value = generator.getrandbits(width)
        for _ in range(bias - 1):
            if round_number % 2:
                value |= generator.getrandbits(width)
            else:
                value &= generator.getrandbits(width)
        values[name] = value
    return values


def exhaustive_columns(count):
    width = 1 << count
    columns = []
    for bit in range(count):
        period = 2 << bit
        pattern = ((1 << (1 << bit)) - 1) << (1 << bit)
        while period < width:
            pattern |= pattern << period
            period *= 2
        columns.append(pattern)
    return columns


def parse_held(items):
    held = {}
    for item in items:
        name, _, level = item.partition("=")
        if level not in ("0", "1"):
            raise CompareError(f"--hold {item}: expected NAME=0 or NAME=1")
        held[name] = int(level)
    return held


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held at a level, NAME=0 or NAME=1")
    parser.add_argument("--width", type=int, default=4096, help="patterns per round")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--exhaustive", type=int, default=16, help="largest input count proved by enumeration")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()

    try:
        held = parse_held(arguments.hold)
        cells = {}
        for path in arguments.liberty:
            try:
                read_liberty(path, cells)
            except OSError as error:
                raise CompareError(f"cannot read {path}: {error}")
        print(f"liberty: {len(cells)} cells from {len(arguments.liberty)} files, {time.time() - started:.1f} s")

        models = {}
        for side in ("before", "after"):
            netlist = read_netlist(getattr(arguments, side))
            model = Model(netlist, cells, held)
            models[side] = model
            physical = ", ".join(f"{cell} {count}" for cell, count in sorted(model.physical.items())) or "none"
            print(f"{side}: {len(netlist.instances)} instances, {len(model.gates)} gates, "
                  f"{len(model.registers)} registers, {len(model.macros)} macros, "
                  f"physical only: {physical}, {time.time() - started:.1f} s")
        before, after = models["before"], models["after"]

        # clock roots
        roots = []
        for point in sorted(set(before.roots) & set(after.roots)):
            if before.roots[point] != after.roots[point]:
                roots.append(point)

        # random rounds, half leaning to 0 and half to 1 after the first two
        common = sorted(set(before.points) & set(after.points))
        names = sorted(set(before.free.values()) | set(after.free.values()))
        differing = {}
        patterns = 0
        for round_number in range(arguments.rounds):
            bias = 1 if round_number < 2 else 1 + round_number // 2
            mask = (1 << arguments.width) - 1
            values = random_values(names, arguments.seed, round_number, arguments.width, bias)
            results = before.simulate(values, mask), after.simulate(values, mask)
            for point in common:
                difference = results[0][before.points[point]] ^ results[1][after.points[point]]
                if difference:
                    differing[point] = differing.get(point, 0) + bin(difference).count("1")
            patterns += arguments.width
        differing = {point: f"{count} of {patterns} random patterns" for point, count in differing.items()}
        print(f"random: {patterns} patterns in {arguments.rounds} rounds, {len(differing)} points differ, {time.time() - started:.1f} s")

        # enumeration of small cones
        limit = arguments.exhaustive
        proved = 0
        found = 0
        supports = before.supports(limit), after.supports(limit)
        for point in common:
            if point in differing or supports[0][point] is None or supports[1][point] is None:
                continue
            inputs = sorted(supports[0][point] | supports[1][point])
            if len(inputs) > limit:
                continue
            mask = (1 << (1 << len(inputs))) - 1
            values = dict(zip(inputs, exhaustive_columns(len(inputs))))
            difference = before.evaluate_cone(before.points[point], values, mask) ^ after.evaluate_cone(after.points[point], values, mask)
            if difference:
                differing[point] = f"{bin(difference).count('1')} of {1 << len(inputs)} input combinations"
                found += 1
            else:
                proved += 1
        print(f"enumeration: {proved} points proved equal, {found} more differ, up to {limit} inputs, {time.time() - started:.1f} s")
    except CompareError as error:
        print(f"eco_compare: {error}", file=sys.stderr)
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        return 1

    # report
    registers_before = sorted(before.registers - after.registers)
    registers_after = sorted(after.registers - before.registers)
    others_before = sorted(point for point in set(before.points) - set(after.points) if not point.startswith("register "))
    others_after = sorted(point for point in set(after.points) - set(before.points) if not point.startswith("register "))
    lines = [f"{point} differs in {count}" for point, count in sorted(differing.items())]
    lines += [f"{point} clock {before.roots[point]} against {after.roots[point]}" for point in roots]
    count = len(set(differing) | set(roots))
    lines.append(f"compare: {count} points differ of {len(common)} compared")
    lines.append(f"only in before: {' '.join(registers_before) or 'none'}")
    lines.append(f"only in after: {' '.join(registers_after) or 'none'}")
    if others_before or others_after:
        lines.append(f"other points only in before: {' '.join(others_before) or 'none'}")
        lines.append(f"other points only in after: {' '.join(others_after) or 'none'}")
    try:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"eco_compare: cannot write {arguments.out}: {error}", file=sys.stderr)
        return 1
    print(f"compare: {count} of {len(common)} points differ, {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
