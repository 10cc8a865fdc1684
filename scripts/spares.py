#!/usr/bin/env python3
"""Spare cells of dsfec: their list, their check, their spread and the mapping of a change onto them."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# Cluster members by kind
KINDS = {
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "inv_0": "INVx1_ASAP7_75t_R",
    "inv_1": "INVx1_ASAP7_75t_R",
    "ao21": "AO21x1_ASAP7_75t_R",
    "oa21": "OA21x2_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
DOMAINS = {"core": "clk_core", "ring": "clk_ring", "word": "clk_word"}
SPARE = re.compile(r"spare_([a-z]+)_(\d{2,})_(\w+)")

TIE = re.compile(r"TIE(HI|LO)\w*_ASAP7_75t_\w+")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV|CKBUF)\w*_ASAP7_75t_\w+")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+")
# Cells that carry no logic: fillers, decaps, taps and the like
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "CORE ENDCAP"}

# Trial mapping of a change. Each gate function is written in the spare
# masters' functions, with the cell that drives the gate's output last.
REACH_UM = 20.0
DECOMPOSITIONS = {
    "INV": ("inv",),
    "BUF": ("buf",),
    "NAND2": ("nand2",),
    "NOR2": ("nor2",),
    "AND2": ("nand2", "inv"),
    "OR2": ("nor2", "inv"),
    "XOR2": ("xor2",),
    "XNOR2": ("xor2", "inv"),
    "AO21": ("ao21",),
    "OA21": ("oa21",),
    "AND4": ("nand2", "nand2", "nor2"),
    "OR4": ("nor2", "nor2", "nand2"),
}
FUNCTION = re.compile(r"([A-Z]+\d*)x")


class Failure(Exception):
    pass


def family(kind):
    return kind.split("_")[0]


def family_masters():
    masters = {}
    for kind, master in KINDS.items():
        if masters.setdefault(family(kind), master) != master:
            raise Failure(f"kinds of family {family(kind)} have different masters")
    return masters


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.directions = {}
        self.uses = {}

    def signal_pins(self, direction):
        return [pin for pin, way in self.directions.items()
                if way == direction and self.uses.get(pin, "SIGNAL") not in ("POWER", "GROUND")]


def read_lef(platform):
    platform = Path(platform)
    paths = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_*.lef")) + sorted(platform.glob("lef/fakeram_32x46.lef"))
    if not paths:
        raise Failure(f"no cell LEF under {platform}/lef")
    masters = {}
    for path in paths:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = masters[words[1]] = Master(words[1])
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                macro.directions[pin] = words[1]
            elif pin and words[0] == "USE":
                macro.uses[pin] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro.kind = " ".join(words[1:])
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                macro.width, macro.height = float(words[1]), float(words[3])
    return masters


# DEF

class Component:
    __slots__ = ("master", "status", "x", "y", "orientation")

    def __init__(self, master, status, x, y, orientation):
        self.master, self.status, self.x, self.y, self.orientation = master, status, x, y, orientation


class Layout:
    def __init__(self):
        self.dbu = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}

    def centre(self, name, masters):
        """Centre of a placed component in um."""
        component = self.components[name]
        if component.x is None:
            raise Failure(f"{name} is not placed")
        master = masters.get(component.master)
        if master is None:
            raise Failure(f"no LEF for {component.master}")
        width, height = master.width, master.height
        if component.orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x / self.dbu + width / 2, component.y / self.dbu + height / 2


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# Point of a pin shape after the pin's orientation, relative to its place
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_component(layout, text, path):
    match = COMPONENT.match(text)
    if not match:
        raise Failure(f"{path}: cannot read the component '{text[:60]}'")
    name, master, rest = match.groups()
    place = PLACEMENT.search(rest)
    if place:
        status, x, y, orientation = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
    elif "UNPLACED" in rest:
        status, x, y, orientation = "UNPLACED", None, None, None
    else:
        raise Failure(f"{path}: cannot read the place of {name}")
    layout.components[unescape(name)] = Component(master, status, x, y, orientation)


def read_pin(layout, text, path):
    name = re.match(r"-\s+(\S+)", text)
    if not name:
        raise Failure(f"{path}: cannot read the pin '{text[:60]}'")
    name = unescape(name.group(1))
    net = re.search(r"\+\s+NET\s+(\S+)", text)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    use = re.search(r"\+\s+USE\s+(\w+)", text)
    shape = re.search(r"\+\s+LAYER\s+\w+(?:[^(]*?)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    centre = None
    if shape and place:
        if place.group(3) not in TURNS:
            raise Failure(f"{path}: pin {name} has orientation {place.group(3)}")
        turn = TURNS[place.group(3)]
        corners = [turn(int(shape.group(1)), int(shape.group(2))), turn(int(shape.group(3)), int(shape.group(4)))]
        centre = (int(place.group(1)) + (corners[0][0] + corners[1][0]) / 2,
                  int(place.group(2)) + (corners[0][1] + corners[1][1]) / 2)
    layout.pins[name] = {
        "net": unescape(net.group(1)) if net else None,
        "direction": direction.group(1) if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "special": bool(re.search(r"\+\s+SPECIAL\b", text)),
        "centre": centre,
    }


def read_net(layout, text, path):
    name = re.match(r"-\s+(\S+)", text)
    if not name:
        raise Failure(f"{path}: cannot read the net '{text[:60]}'")
    members = [(unescape(instance), unescape(pin)) for instance, pin in CONNECTION.findall(text[name.end():])]
    if any(instance == "*" for instance, _ in members):
        raise Failure(f"{path}: net {name.group(1)} connects by wildcard, which this script does not read")
    net = unescape(name.group(1))
    layout.nets[net] = members
    for member in members:
        layout.net_of[member] = net


def read_def(path):
    """Units, components, pins and net connections of a DEF. Routing is skipped."""
    layout = Layout()
    counts, section, statement = {}, None, None
    readers = {"COMPONENTS": read_component, "PINS": read_pin}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS" and len(words) >= 4:
                    layout.dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "GROUPS",
                                  "REGIONS", "FILLS", "NONDEFAULTRULES", "PINPROPERTIES", "SCANCHAINS", "STYLES"):
                    section = words[0]
                    if section in ("COMPONENTS", "PINS", "NETS"):
                        counts[section] = int(words[1])
                continue
            if text == f"END {section}":
                if statement is not None:
                    raise Failure(f"{path}: the last statement of {section} does not end")
                section = None
                continue
            if section == "NETS":
                # Only the connection list is read, up to the first property.
                if text.startswith("- "):
                    if statement is not None:
                        raise Failure(f"{path}: cannot read the end of net '{statement[:60]}'")
                    statement = text
                elif statement is not None:
                    statement += " " + text
                else:
                    continue
                cut = re.search(r"\s\+\s|;\s*$", statement)
                if cut:
                    read_net(layout, statement[:cut.start()], path)
                    statement = None
                continue
            if section in readers:
                statement = text if statement is None else statement + " " + text
                if text.endswith(";"):
                    readers[section](layout, statement[:-1], path)
                    statement = None
    if layout.dbu is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    for section, table in (("COMPONENTS", layout.components), ("PINS", layout.pins), ("NETS", layout.nets)):
        if section not in counts:
            raise Failure(f"{path}: no {section} section")
        if len(table) != counts[section]:
            raise Failure(f"{path}: {len(table)} {section.lower()} read, the section counts {counts[section]}")
    return layout


def spare_cells(layout):
    return sorted(name for name in layout.components if name.startswith("spare_"))


def driver(layout, masters, net):
    """The cell pins and ports that drive a net."""
    found = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            if layout.pins.get(pin, {}).get("direction") == "INPUT":
                found.append((instance, pin))
            continue
        master = masters.get(layout.components[instance].master) if instance in layout.components else None
        if master and master.directions.get(pin) == "OUTPUT":
            found.append((instance, pin))
    return found


# list of spares taken

def read_taken(path):
    """Spares that an ECO took, each with the name in the change description that it serves."""
    taken = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if len(words) != 2:
            raise Failure(f"{path}:{number}: cannot read '{text}', wanted a spare and a description name")
        if words[0] in taken:
            raise Failure(f"{path}:{number}: {words[0]} is listed twice")
        taken[words[0]] = words[1]
    return taken


def taken_faults(instances, taken):
    """Names on the list of spares taken that are no spare cell among the instances."""
    faults = []
    for name in sorted(taken or {}):
        match = SPARE.fullmatch(name)
        if not match or match.group(1) not in DOMAINS or match.group(3) not in KINDS:
            faults.append(f"{name}, listed as taken, is not a spare cell")
        elif name not in instances:
            faults.append(f"{name}, listed as taken, is not in the layout")
        elif TIE.fullmatch(KINDS[match.group(3)]):
            faults.append(f"{name}, listed as taken, is a tie cell, which stays with its cluster")
    return faults


# list

def write_list(layout, out, taken=None):
    names = spare_cells(layout)
    if not names:
        raise Failure("the layout has no spare cells")
    faults = taken_faults(layout.components, taken)
    if faults:
        raise Failure("; ".join(faults))
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w", newline="") as handle:
        handle.write("# spare cells of dsfec, written by scripts/spares.py list; "
                     "x_um and y_um are the lower-left corner of each cell"
                     + ("; taken names the element of the ECO's change that a taken spare serves" if taken is not None else "")
                     + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "master", "x_um", "y_um"] + (["taken"] if taken is not None else []))
        for name in names:
            component = layout.components[name]
            if component.x is None:
                raise Failure(f"{name} is not placed")
            writer.writerow([name, component.master, f"{component.x / layout.dbu:.3f}", f"{component.y / layout.dbu:.3f}"]
                            + ([taken.get(name, "")] if taken is not None else []))
    print(f"spares: {len(names)} spare cells listed in {out}" + (f", {len(taken)} taken" if taken is not None else ""))


# check

def clock_port(layout, masters, net):
    """The port behind a clock net through buffers and inverters, or the reason there is none."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        sources = driver(layout, masters, net)
        if len(sources) != 1:
            return None, f"net {net} has {len(sources)} drivers"
        instance, pin = sources[0]
        if instance == "PIN":
            return pin, None
        master = layout.components[instance].master
        if CLOCK_GATE.fullmatch(master):
            return None, f"behind the clock gate {instance}"
        if not REPEATER.fullmatch(master):
            return None, f"driven by {instance} ({master}), not a buffer or inverter"
        inputs = masters[master].signal_pins("INPUT")
        if len(inputs) != 1:
            return None, f"{instance} ({master}) has {len(inputs)} inputs"
        net = layout.net_of.get((instance, inputs[0]))
    return None, "the clock net loops" if net is not None else "an open buffer input on the way"


def check(layout, masters, taken=None):
    """Spare cells against their rules. A spare on the list of spares taken is
    an ordinary cell of the ECO, so only its clock and open inputs are held to
    its cluster's rules, and it must drive something."""
    taken = taken or {}
    faults = taken_faults(layout.components, taken)
    clusters = defaultdict(dict)
    names = spare_cells(layout)
    if not names:
        faults.append("the layout has no spare cells")
    for name in names:
        match = SPARE.fullmatch(name)
        if not match or match.group(1) not in DOMAINS or match.group(3) not in KINDS:
            faults.append(f"{name} is not named spare_<domain>_<two digits>_<kind> with a known domain and kind")
            continue
        domain, number, kind = match.groups()
        component = layout.components[name]
        if component.master != KINDS[kind]:
            faults.append(f"{name} is {component.master}, wanted {KINDS[kind]}")
            continue
        if component.status != "FIXED":
            faults.append(f"{name} is {component.status}, not FIXED")
        clusters[(domain, number)][kind] = name

    for (domain, number), members in sorted(clusters.items()):
        prefix = f"spare_{domain}_{number}"
        missing = [kind for kind in KINDS if kind not in members]
        if missing:
            faults.append(f"{prefix} lacks {', '.join(missing)}")
        ties = {name for kind, name in members.items() if TIE.fullmatch(KINDS[kind])}
        for kind, name in members.items():
            master = masters.get(KINDS[kind])
            if master is None:
                raise Failure(f"no LEF for {KINDS[kind]}")
            for pin in master.signal_pins("INPUT"):
                net = layout.net_of.get((name, pin))
                if net is None:
                    faults.append(f"{name}/{pin} is open")
                elif master.uses.get(pin) == "CLOCK":
                    port, reason = clock_port(layout, masters, net)
                    if port != DOMAINS[domain]:
                        faults.append(f"{name}/{pin} on net {net} is not on {DOMAINS[domain]}: "
                                      + (reason or f"it reaches port {port}"))
                elif name not in taken:
                    sources = driver(layout, masters, net)
                    if len(sources) != 1 or sources[0][0] not in ties:
                        shown = ", ".join(f"{instance}/{source}" for instance, source in sources) or "nothing"
                        faults.append(f"{name}/{pin} is on net {net}, driven by {shown}, not a tie cell of {prefix}, "
                                      "so the spare is connected but not listed as taken")
            driven = loads(layout, master, name, prefix if name in ties else None)
            if name in taken:
                if not driven and name not in ties:
                    faults.append(f"{name} is listed as taken for {taken[name]} but drives nothing")
                continue
            for pin, net, others in driven:
                instance, load = others[0]
                faults.append(f"{name}/{pin} drives {instance}/{load} on net {net} ({len(others)} loads), "
                              + ("so the tie net is in use outside its cluster" if name in ties
                                 else "so the spare is connected but not listed as taken"))
    return faults, clusters


def loads(layout, master, name, cluster=None):
    """Output pins of a spare that drive anything, with their nets and loads.

    The loads of a tie cell exclude the cells of its own cluster, named by
    the cluster's prefix.
    """
    found = []
    for pin in master.signal_pins("OUTPUT"):
        net = layout.net_of.get((name, pin))
        if net is None:
            continue
        others = [(instance, load) for instance, load in layout.nets[net] if (instance, load) != (name, pin)
                  and not (cluster and instance.startswith(cluster + "_"))]
        if others:
            found.append((pin, net, others))
    return found


# distances

def standard_cells(layout, masters):
    cells = []
    for name, component in layout.components.items():
        master = masters.get(component.master)
        if master is None:
            raise Failure(f"no LEF for {component.master}")
        if not master.kind.startswith("CORE") or master.kind in PHYSICAL_CLASSES:
            continue
        cells.append(name)
    return cells


class Nearest:
    """Nearest of a set of points, by buckets of a fixed size."""

    def __init__(self, points, size=10.0):
        self.size = size
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[self.key(point[0], point[1])].append(point)
        if not points:
            raise Failure("no points to search")

    def key(self, x, y):
        return int(math.floor(x / self.size)), int(math.floor(y / self.size))

    def find(self, x, y):
        column, row = self.key(x, y)
        best, found, ring = math.inf, None, 0
        while True:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for point in self.buckets.get((i, j), ()):
                        distance = math.hypot(point[0] - x, point[1] - y)
                        if distance < best:
                            best, found = distance, point
            if found is not None and best <= ring * self.size:
                return best, found
            ring += 1


def distances(layout, masters):
    names = spare_cells(layout)
    if not names:
        raise Failure("the layout has no spare cells")
    cells = [name for name in standard_cells(layout, masters) if not name.startswith("spare_")]
    if not cells:
        raise Failure("the layout has no standard cells")
    places = {name: layout.centre(name, masters) for name in cells}
    rows = []
    for master in dict.fromkeys(KINDS.values()):
        spares = [layout.centre(name, masters) + (name,) for name in names if layout.components[name].master == master]
        if not spares:
            rows.append((master, 0, None, None, None))
            continue
        search = Nearest(spares)
        worst, worst_cell = -1.0, None
        for name, (x, y) in places.items():
            distance, _ = search.find(x, y)
            if distance > worst:
                worst, worst_cell = distance, name
        rows.append((master, len(spares), worst, worst_cell, places[worst_cell]))
    return rows, len(names), len(cells)


def write_distances(layout, masters, out):
    rows, spares, cells = distances(layout, masters)
    lines = ["# spare cell spread of dsfec, written by scripts/spares.py distances",
             f"# {spares} spare cells among {spares + cells} standard cells ({100.0 * spares / (spares + cells):.2f}%), "
             "distances between cell centres",
             "master,spares,largest_distance_um,farthest_cell,x_um,y_um"]
    faults = []
    for master, count, worst, cell, place in rows:
        if worst is None:
            lines.append(f"{master},0,,,,")
            faults.append(f"no spare of {master}")
        else:
            lines.append(f"{master},{count},{worst:.2f},{cell},{place[0]:.2f},{place[1]:.2f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)
    return faults


# trial

def tcl_words(line):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def read_change(path):
    """Gates and new registers of a change description, with its new nets and the registers whose D pins it splits off."""
    gates, splits, nets, registers = [], {}, set(), []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if line.lstrip().startswith("#"):
            continue
        words = tcl_words(line)
        if not words:
            continue
        if words[0] == "split" and len(words) == 3:
            splits[words[2]] = words[1]
        elif words[0] == "net" and len(words) == 2:
            nets.add(words[1])
        elif words[0] == "gate" and len(words) >= 5 and len(words) % 2 == 1:
            pins = dict(zip(words[3::2], words[4::2]))
            gates.append({"name": words[1], "master": words[2], "pins": pins, "line": number})
        elif words[0] == "register" and len(words) == 5 and words[3] == "D":
            if words[2] not in DOMAINS:
                raise Failure(f"{path}:{number}: register {words[1]} in domain {words[2]}, "
                              f"wanted one of {', '.join(DOMAINS)}")
            if not words[4].startswith("net:"):
                raise Failure(f"{path}:{number}: the D pin of register {words[1]} is on {words[4]}, "
                              "wanted a net of the change")
            registers.append({"name": words[1], "domain": words[2], "net": words[4][4:], "line": number})
        elif words[0] != "signal":
            raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    if not gates:
        raise Failure(f"{path}: no gates")
    names = [register["name"] for register in registers]
    if len(set(names)) != len(names):
        raise Failure(f"{path}: a register is described twice")
    for register in registers:
        if register["net"] not in nets:
            raise Failure(f"{path}:{register['line']}: register {register['name']} has its D pin on "
                          f"{register['net']}, which no net line gives")
    return gates, splits, nets, registers


def driven_registers(gates, splits, nets, new_registers=()):
    """Registers that each gate drives, through the change's own gates, and the
    existing registers that each new register drives through the gates that
    read its QN."""
    readers = defaultdict(list)
    outputs = {}
    for gate in gates:
        for pin, reference in gate["pins"].items():
            if reference.startswith("net:") and pin != "Y":
                readers[reference[4:]].append(gate["name"])
        output = gate["pins"].get("Y", "")
        if not output.startswith("net:"):
            raise Failure(f"gate {gate['name']} has no output Y on a net of the change")
        outputs[gate["name"]] = output[4:]
    loaded = defaultdict(list)
    for register in new_registers:
        loaded[register["net"]].append(register["name"])

    def registers(name, depth=0):
        if depth > len(gates):
            raise Failure(f"the change loops at {name}")
        net = outputs[name]
        if net in splits:
            return {splits[net]}
        if net not in nets:
            raise Failure(f"gate {name} drives {net}, neither a split register's net nor a new net")
        found = set(loaded.get(net, []))
        for reader in readers.get(net, []):
            found |= registers(reader, depth + 1)
        return found

    drives = {gate["name"]: sorted(registers(gate["name"])) for gate in gates}
    new = {register["name"] for register in new_registers}
    register_drives = {}
    for register in new_registers:
        found = set()
        for gate in gates:
            if f"qn:{register['name']}" in gate["pins"].values():
                found |= set(drives[gate["name"]])
        register_drives[register["name"]] = sorted(found - new)
    return drives, register_drives


def match(groups, candidates):
    """Spares for the cells of each gate, whole gates first, by augmenting paths over their candidates.

    A gate whose cells cannot all be served is rolled back, so that it takes
    no spare from a later gate. Its cells are then served alone where a
    spare is left, which counts them without breaking a whole gate.
    """
    owner = {}

    def assign(cell, visited):
        for spare, _ in candidates[cell]:
            if spare in visited:
                continue
            visited.add(spare)
            if spare not in owner or assign(owner[spare], visited):
                owner[spare] = cell
                return True
        return False

    ordered = sorted(groups, key=lambda cells: sum(len(candidates[cell]) for cell in cells))
    for cells in ordered:
        saved = dict(owner)
        if not all(assign(cell, set()) for cell in cells):
            owner.clear()
            owner.update(saved)
    for cells in ordered:
        for cell in cells:
            if cell not in owner.values():
                assign(cell, set())
    return {cell: spare for spare, cell in owner.items()}


def trial(layout, masters, change, reach):
    """Spares for the change's new registers first, then for its gates, which
    are measured to the spare flops that their new registers took."""
    gates, splits, nets, new_registers = read_change(change)
    drives, register_drives = driven_registers(gates, splits, nets, new_registers)
    spares = spare_cells(layout)
    if not spares:
        raise Failure("the layout has no spare cells")
    # A spare whose output drives anything is in use already.
    by_master = defaultdict(list)
    for name in spares:
        master = layout.components[name].master
        if master not in masters:
            raise Failure(f"no LEF for {master}")
        if not TIE.fullmatch(master) and not loads(layout, masters[master], name):
            by_master[master].append(name)
    family_master = family_masters()
    places = {name: layout.centre(name, masters) for name in spares}
    candidates, cells = {}, []

    def plan_cells(plan, parts, points, pool):
        for index, part in enumerate(parts):
            cell = (plan["element"]["name"], index, part)
            master = family_master[part]
            ranked = sorted((max(math.hypot(x - px, y - py) for px, py in points), name)
                            for name in pool(master) for x, y in [places[name]])
            candidates[cell] = [(name, distance) for distance, name in ranked if distance <= reach]
            plan["cells"].append((cell, master, ranked[0] if ranked else None))
            cells.append(cell)

    def existing(registers, element):
        for register in registers:
            if register not in layout.components:
                raise Failure(f"register {register} of {element} is not in the layout")
        return [layout.centre(register, masters) for register in registers]

    def serve(plans):
        assigned = match([[cell for cell, _, _ in plan["cells"]] for plan in plans if plan["cells"]], candidates)
        for plan in plans:
            if plan["reason"]:
                continue
            reasons = defaultdict(int)
            for cell, master, nearest in plan["cells"]:
                if cell in assigned:
                    continue
                short = master.split("_")[0]
                if nearest is None:
                    reasons[f"the layout has no free {short} spare"] += 1
                elif not candidates[cell]:
                    reasons[f"no {short} spare within {reach:g} um of every register that it drives "
                            f"(the nearest, {nearest[1]}, stands {nearest[0]:.1f} um from the farthest)"] += 1
                else:
                    reasons[f"the {short} spares within reach ({len(candidates[cell])}) serve other cells of the change"] += 1
            plan["reason"] = "; ".join(reason + (f" ({count} cells)" if count > 1 else "")
                                       for reason, count in reasons.items()) or None
        return assigned

    # New registers on free spare flops of their own domain
    register_plans = []
    for register in new_registers:
        if register["name"] in layout.components:
            raise Failure(f"new register {register['name']} is a cell of the layout already")
        registers = register_drives[register["name"]]
        element = {"name": register["name"], "master": KINDS["flop"], "line": register["line"]}
        plan = {"element": element, "kind": "register", "registers": registers, "cells": [], "reason": None}
        points = existing(registers, f"register {register['name']}")
        if not points:
            plan["reason"] = "its QN drives no register of the layout through the change's gates"
        else:
            domain = register["domain"]
            plan_cells(plan, ("flop",), points,
                       lambda master: [name for name in by_master.get(master, []) if name.startswith(f"spare_{domain}_")])
        register_plans.append(plan)
    assigned = serve(register_plans)
    flop_of = {plan["element"]["name"]: assigned[plan["cells"][0][0]] for plan in register_plans
               if not plan["reason"]}

    # Gates, measured to the spare flop of each new register that they drive
    gate_plans = []
    for gate in gates:
        function = FUNCTION.match(gate["master"])
        parts = DECOMPOSITIONS.get(function.group(1) if function else "")
        registers = drives[gate["name"]]
        plan = {"element": gate, "kind": "gate", "registers": registers, "cells": [], "reason": None}
        unplaced = [register for register in registers if register in register_drives and register not in flop_of]
        points = existing([register for register in registers if register not in register_drives],
                          f"gate {gate['name']}")
        points += [places[flop_of[register]] for register in registers if register in flop_of]
        if parts is None:
            plan["reason"] = f"no decomposition of {gate['master']} into the spare masters"
        elif unplaced:
            plan["reason"] = f"its new register {unplaced[0]} has no spare flop"
        elif not points:
            plan["reason"] = "it drives no register"
        else:
            plan_cells(plan, parts, points, lambda master: by_master.get(master, []))
        gate_plans.append(plan)
    assigned.update(serve(gate_plans))

    distance_of = {cell: dict(candidates[cell])[spare] for cell, spare in assigned.items()}
    return register_plans + gate_plans, assigned, distance_of, cells


def write_trial(result, reach, out):
    plans, assigned, distance_of, cells = result
    gate_plans = [plan for plan in plans if plan["kind"] == "gate"]
    register_plans = [plan for plan in plans if plan["kind"] == "register"]
    gate_cells = [cell for plan in gate_plans for cell, _, _ in plan["cells"]]
    mapped = [plan for plan in gate_plans if not plan["reason"]]
    registers_mapped = [plan for plan in register_plans if not plan["reason"]]
    needed = defaultdict(int)
    found = defaultdict(int)
    for cell in cells:
        master = family_masters()[cell[2]]
        needed[master] += 1
        found[master] += cell in assigned

    functions = {}
    for plan in gate_plans:
        function = FUNCTION.match(plan["element"]["master"])
        parts = DECOMPOSITIONS.get(function.group(1) if function else "", ())
        if len(parts) > 1:
            functions[function.group(1)] = " + ".join(part.upper() for part in parts)
    written = ", ".join(f"{function} as {parts}" for function, parts in functions.items())

    summary = f"{len(mapped)} of {len(gate_plans)} gates"
    if register_plans:
        summary += f", {len(registers_mapped)} of {len(register_plans)} registers"
    summary += f" and {len(assigned)} of {len(cells)} cells found a spare"
    lines = [
        ".. written by scripts/spares.py trial",
        "",
        "=============================",
        "Trial mapping onto the spares",
        "=============================",
        "",
        f"Each of the change's {len(gate_plans)} gates is written in the spare masters, {len(gate_cells)} cells in all"
        + (f" ({written})" if written else "") + ".",
        f"Each cell is given a free spare of its master within {reach:g} um of every register that its gate",
        "drives, measured between cell centres. A spare serves one cell at most, and whole gates are served",
        "first. Nothing is applied to the layout.",
    ]
    if register_plans:
        lines += [
            "",
            "The change's new registers are placed first. Each takes a free spare flop of its own clock domain,",
            "the one nearest to the registers that its QN drives through the change's gates, and the gates that",
            "drive a new register are then measured to that flop.",
        ]
    lines += [
        "",
        summary
        + (f", the farthest {max(distance_of.values()):.1f} um from its farthest register." if distance_of else "."),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Master",
        "     - Cells needed",
        "     - Cells mapped",
    ]
    for master in needed:
        lines += [f"   * - ``{master}``", f"     - {needed[master]}", f"     - {found[master]}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - Gate or register" if register_plans else "   * - Gate",
              "     - Master", "     - Registers", "     - Spares (distance to the farthest register)"]
    for plan in plans:
        element = plan["element"]
        if plan["reason"]:
            result = f"none: {plan['reason']}"
        else:
            result = ", ".join(f"``{assigned[cell]}`` ({distance_of[cell]:.1f} um)" for cell, _, _ in plan["cells"])
        lines += [f"   * - ``{element['name']}``", f"     - ``{element['master']}``",
                  f"     - {len(plan['registers'])}", f"     - {result}"]
    text = "\n".join(lines) + "\n"
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text(text)
    print(f"spares: {summary} within {reach:g} um, report in {out}")
    for plan in plans:
        if plan["reason"]:
            print(f"spares: {plan['element']['name']} not mapped: {plan['reason']}")


# map

def write_map(result, change, map_out):
    """The spare of each gate and new register, for the ECO stage. Every one must
    be served, by a spare of its own master, or nothing is written."""
    plans, assigned, distance_of, _ = result
    faults = []
    for plan in plans:
        element = plan["element"]
        if plan["reason"]:
            faults.append(f"{element['name']} found no spare: {plan['reason']}")
        elif len(plan["cells"]) != 1 or plan["cells"][0][1] != element["master"]:
            faults.append(f"{element['name']} is {element['master']}, which is no spare master, "
                          "and the ECO takes a spare of the gate's own master")
    out = Path(map_out)
    if faults:
        for fault in faults:
            print(f"spares: FAIL {fault}")
        # A map left from an earlier run must not reach the ECO stage.
        out.unlink(missing_ok=True)
        print(f"spares: FAIL {len(faults)} of {len(plans)} gates and registers not mapped, no map written")
        return 1

    lines = [f"# spares for {change}, written by scripts/spares.py map: name, spare, master, distance_um"]
    for plan in sorted(plans, key=lambda plan: plan["element"]["line"]):
        cell = plan["cells"][0][0]
        spare = assigned[cell]
        lines.append(f"{plan['element']['name']} {spare} {plan['element']['master']} {distance_of[cell]:.2f}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    farthest = max(distance_of.values())
    print(f"spares: PASS, {len(plans)} gates and registers mapped onto spares of their masters, "
          f"the farthest {farthest:.1f} um from its farthest register, map in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="CSV of the spare cells: name, master, x_um, y_um and, with --taken, taken")
    listing.add_argument("--def", dest="layout", required=True)
    listing.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="tie nets, clocks, open outputs, fixed places and complete clusters")
    spread = commands.add_parser("distances", help="largest distance from a standard cell to the nearest spare of each master")
    spread.add_argument("--out")
    trying = commands.add_parser("trial", help="trial mapping of a gate change onto free spares")
    trying.add_argument("--out", required=True, help="report (.rst)")
    mapping = commands.add_parser("map", help="spare of each gate and new register of a change, for the ECO stage")
    mapping.add_argument("--out", help="report (.rst), as trial writes it")
    mapping.add_argument("--map", dest="map_out", required=True, help="name, spare, master and distance_um a line")
    for command in (trying, mapping):
        command.add_argument("--change", required=True, help="gate change description")
        command.add_argument("--reach", type=float, default=REACH_UM, help="largest distance to a driven register, in um")
    for command in (checking, spread, trying, mapping):
        command.add_argument("--def", dest="layout", required=True)
        command.add_argument("--platform", required=True, help="ASAP7 platform folder")
    for command in (listing, checking):
        command.add_argument("--taken", help="spares taken by an ECO: spare and description name a line")
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.layout)
        taken = read_taken(arguments.taken) if getattr(arguments, "taken", None) else None
        if arguments.command == "list":
            write_list(layout, arguments.out, taken)
            return 0
        masters = read_lef(arguments.platform)
        missing = sorted({component.master for component in layout.components.values()} - set(masters))
        if missing:
            raise Failure(f"no LEF for {', '.join(missing[:3])}")
        if arguments.command == "check":
            faults, clusters = check(layout, masters, taken)
            for fault in faults:
                print(f"spares: FAIL {fault}")
            domains = defaultdict(int)
            for domain, _ in clusters:
                domains[domain] += 1
            shown = ", ".join(f"{domain} {count}" for domain, count in sorted(domains.items())) or "none"
            cells = sum(len(members) for members in clusters.values())
            listed = f", {len(taken)} taken" if taken is not None else ""
            print(f"spares: {'FAIL' if faults else 'PASS'}, {cells} spare cells in {len(clusters)} clusters ({shown})"
                  f"{listed}, {len(faults)} faults")
            return 1 if faults else 0
        if arguments.command == "distances":
            faults = write_distances(layout, masters, arguments.out)
            for fault in faults:
                print(f"spares: FAIL {fault}")
            return 1 if faults else 0
        result = trial(layout, masters, arguments.change, arguments.reach)
        if arguments.command == "trial" or arguments.out:
            write_trial(result, arguments.reach, arguments.out)
        if arguments.command == "map":
            return write_map(result, arguments.change, arguments.map_out)
        return 0
    except (Failure, OSError, ValueError, KeyError) as error:
        task = {"list": "list the spares", "check": "check the spares", "distances": "measure the spread",
                "trial": "map the change", "map": "map the change"}[arguments.command]
        print(f"spares: FAIL cannot {task}: {error}")
        if arguments.command == "map":
            Path(arguments.map_out).unlink(missing_ok=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
