#!/usr/bin/env python3
"""Build the memory list from the macros of the installed ASAP7 platform."""

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from pathlib import Path

REQUIRED = "fakeram_32x46"
WITHDRAWN = re.compile(r"_128x64$")
WITHDRAWN_REASON = "the 128x64 macros were withdrawn, so the delay line is rebanked onto fakeram_32x46"

VIEWS = {
    "lef": ("lef", ("*.lef",), re.compile(r"^\s*MACRO\s+(\w+)\s*$", re.M)),
    "liberty": ("lib/NLDM", ("*.lib", "*.lib.gz"), re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)),
    "verilog": ("verilog", ("*.v", "*.sv"), re.compile(r"^\s*module\s+(\w+)", re.M)),
}

LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)


class ListError(Exception):
    pass


def lef_size(path, text, name):
    block = re.search(r"^\s*MACRO\s+" + re.escape(name) + r"\s*$(.*?)^\s*END\s+" + re.escape(name) + r"\s*$",
                      text, re.M | re.S)
    size = LEF_SIZE.search(block.group(1)) if block else None
    if size is None:
        raise ListError(f"{path}: no SIZE for {name}")
    return [float(size.group(1)), float(size.group(2))]


def read_text(path):
    try:
        data = path.read_bytes()
        if path.suffix == ".gz":
            data = gzip.decompress(data)
        return data, data.decode("utf-8", errors="strict")
    except (OSError, UnicodeDecodeError, EOFError, gzip.BadGzipFile) as error:
        raise ListError(f"cannot read {path}: {error}") from error


def is_memory(name):
    return name.startswith("fakeram") or name.startswith("fakeregfile")


def collect(platform):
    macros = {}
    for kind, (folder, patterns, name_pattern) in VIEWS.items():
        directory = platform / folder
        if not directory.is_dir():
            raise ListError(f"no {kind} folder {directory}")
        files = sorted(
            path
            for pattern in patterns
            for path in directory.glob(pattern)
            if is_memory(path.name)
        )
        if not files:
            raise ListError(f"no memory {kind} views in {directory}")
        for path in files:
            data, text = read_text(path)
            names = sorted(set(name_pattern.findall(text)))
            if not names:
                raise ListError(f"{path}: no {kind} macro found")
            view = {
                "kind": kind,
                "path": str(path.relative_to(platform)),
                "sha256": hashlib.sha256(data).hexdigest(),
            }
            for name in names:
                entry = macros.setdefault(name, {"name": name, "views": []})
                entry["views"].append(dict(view))
                if kind == "lef":
                    entry["size_um"] = lef_size(path, text, name)
    return macros


def write_text(path, listing):
    lines = [
        f"Memory list from {listing['platform']}",
        "",
        "Kept macros",
    ]
    for macro in listing["kept"]:
        size = macro.get("size_um")
        size_text = f"{size[0]} x {size[1]} um" if size else "no LEF size"
        lines.append(f"  {macro['name']} ({size_text})")
        for view in macro["views"]:
            lines.append(f"    {view['kind']:8} {view['path']}  sha256 {view['sha256']}")
    lines += ["", "Dropped macros"]
    for macro in listing["dropped"]:
        lines.append(f"  {macro['name']}: {macro['reason']}")
        for view in macro["views"]:
            lines.append(f"    {view['kind']:8} {view['path']}  sha256 {view['sha256']}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", help="platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/memories", help="output folder")
    arguments = parser.parse_args()

    if arguments.platform:
        platform = Path(arguments.platform)
    elif os.environ.get("FLOW_HOME"):
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        print("memory_list: FLOW_HOME is not set and no --platform given", file=sys.stderr)
        return 1
    platform = platform.resolve()

    try:
        macros = collect(platform)
    except ListError as error:
        print(f"memory_list: {error}", file=sys.stderr)
        return 1

    kept = []
    dropped = []
    for name in sorted(macros):
        macro = macros[name]
        if WITHDRAWN.search(name):
            dropped.append({"name": name, "reason": WITHDRAWN_REASON, "views": macro["views"]})
        else:
            kept.append(macro)

    required = next((macro for macro in kept if macro["name"] == REQUIRED), None)
    if required is None:
        print(f"memory_list: {REQUIRED} is not in the kit at {platform}", file=sys.stderr)
        return 1
    missing = set(VIEWS) - {view["kind"] for view in required["views"]}
    if missing:
        print(f"memory_list: {REQUIRED} has no {', '.join(sorted(missing))} view", file=sys.stderr)
        return 1

    listing = {
        "platform": str(platform),
        "required": REQUIRED,
        "kept": kept,
        "dropped": dropped,
    }
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "memories.json").write_text(json.dumps(listing, indent=2) + "\n")
    write_text(out / "memories.txt", listing)
    print(f"memory_list: {len(kept)} kept, {len(dropped)} dropped "
          f"({', '.join(macro['name'] for macro in dropped)}), written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
