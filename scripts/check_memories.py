#!/usr/bin/env python3
"""Check netlists and GDS files against the memory list."""

import argparse
import json
import re
import sys
from pathlib import Path

REQUIRED = "fakeram_32x46"
WITHDRAWN = re.compile(r"\w*128x64\w*")
MEMORY = re.compile(r"\b(fake(?:ram|regfile)\w*)")
GDS_SUFFIXES = (".gds", ".gds2", ".gdsii", ".gds.gz", ".oas")


def load_list(path):
    try:
        listing = json.loads(Path(path).read_text())
        kept = {macro["name"] for macro in listing["kept"]}
        dropped = {macro["name"] for macro in listing["dropped"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"check_memories: cannot read memory list {path}: {error}")
    return kept, dropped


def names_fault(name, kept, dropped):
    if WITHDRAWN.fullmatch(name) or name in dropped:
        return f"withdrawn macro {name}"
    if MEMORY.fullmatch(name) and name not in kept:
        return f"macro {name} is not in the memory list"
    return None


def check_netlist(path, kept, dropped):
    faults = []
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}: cannot read: {error}"]
    if not re.search(r"^\s*module\b", text, re.M):
        return [f"{path}: no module found, not a Verilog netlist"]
    for number, line in enumerate(text.splitlines(), start=1):
        names = set(WITHDRAWN.findall(line)) | set(MEMORY.findall(line))
        for name in sorted(names):
            fault = names_fault(name, kept, dropped)
            if fault:
                faults.append(f"{path}:{number}: {fault}: {line.strip()}")
    return faults


def check_gds(path, kept, dropped):
    try:
        import klayout.db as db
    except ImportError as error:
        return [f"{path}: cannot read GDS without the klayout module: {error}"]
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return [f"{path}: cannot read: {error}"]
    faults = []
    for cell in layout.each_cell():
        fault = names_fault(cell.name, kept, dropped)
        if fault:
            faults.append(f"{path}: cell {cell.name}: {fault}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="Verilog netlists or GDS files")
    parser.add_argument("--list", default="build/memories/memories.json", help="memory list")
    arguments = parser.parse_args()

    kept, dropped = load_list(arguments.list)
    faults = []
    if REQUIRED not in kept:
        faults.append(f"{arguments.list}: {REQUIRED} is not among the kept macros")

    for path in arguments.files:
        if not path.is_file():
            faults.append(f"{path}: no such file")
        elif path.name.lower().endswith(GDS_SUFFIXES):
            faults += check_gds(path, kept, dropped)
        else:
            faults += check_netlist(path, kept, dropped)

    for fault in faults:
        print(f"check_memories: FAIL {fault}")
    if faults:
        return 1
    count = len(arguments.files)
    print(f"check_memories: PASS, {count} file{'' if count == 1 else 's'}, no withdrawn macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
