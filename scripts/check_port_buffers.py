#!/usr/bin/env python3
"""Hold every port of dsfec but the clocks to one buffer placed at its pin."""

import argparse
import math
import re
import sys
from pathlib import Path

from spares import Failure, read_def, read_lef

UNBUFFERED = ("clk_core", "clk_word", "clk_ring")
DISTANCE_UM = 5.0
BUFFER = re.compile(r"BUF\w*_ASAP7_75t_\w+")


def port_buffers(layout, masters, distance_limit):
    rows, faults = [], []
    ports = {name: pin for name, pin in layout.pins.items()
             if not pin["special"] and pin["use"] not in ("POWER", "GROUND") and name not in UNBUFFERED}
    if not ports:
        raise Failure("the layout has no signal ports")
    absent = [name for name in UNBUFFERED if name not in layout.pins]
    if absent:
        raise Failure(f"the layout has no port {', '.join(absent)}")
    for port, pin in sorted(ports.items()):
        row = {"port": port, "direction": pin["direction"], "buffer": "", "master": "", "status": "", "distance": None}
        rows.append(row)
        if pin["direction"] not in ("INPUT", "OUTPUT"):
            faults.append(f"{port} has direction {pin['direction']}")
            continue
        if pin["centre"] is None:
            faults.append(f"{port} has no placed pin shape")
            continue
        wanted = "INPUT" if pin["direction"] == "INPUT" else "OUTPUT"
        cells = [(instance, name) for instance, name in layout.nets.get(pin["net"], []) if instance != "PIN"]
        if not cells:
            faults.append(f"{port} has no buffer: its net {pin['net']} reaches no cell")
            continue
        if len(cells) > 1:
            shown = ", ".join(f"{instance}/{name}" for instance, name in cells[:3])
            faults.append(f"{port} has {len(cells)} cell pins on its net ({shown}), wanted one buffer alone")
            continue
        instance, name = cells[0]
        component = layout.components[instance]
        master = masters.get(component.master)
        if master is None:
            raise Failure(f"no LEF for {component.master}")
        row.update(buffer=instance, master=component.master, status=component.status)
        if not BUFFER.fullmatch(component.master):
            faults.append(f"{port} is on {instance}/{name} ({component.master}), not a buffer")
            continue
        if master.directions.get(name) != wanted:
            faults.append(f"{port} is on {instance}/{name}, which is no {wanted.lower()} of the buffer")
            continue
        x, y = layout.centre(instance, masters)
        pin_x, pin_y = (value / layout.dbu for value in pin["centre"])
        row["distance"] = math.hypot(x - pin_x, y - pin_y)
        if row["distance"] > distance_limit:
            faults.append(f"{port}: its buffer {instance} stands {row['distance']:.2f} um from the pin")
        if component.status != "FIXED":
            faults.append(f"{port}: its buffer {instance} is {component.status}, not FIXED")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--distance", type=float, default=DISTANCE_UM, help="largest distance from pin to buffer, in um")
    parser.add_argument("--out", help="table of the ports and their buffers")
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.layout)
        rows, faults = port_buffers(layout, read_lef(arguments.platform), arguments.distance)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"port_buffers: FAIL cannot check: {error}")
        return 1

    lines = ["# port buffers of dsfec, written by scripts/check_port_buffers.py; distance between pin and cell centres",
             "port,direction,buffer,master,status,distance_um"]
    for row in rows:
        distance = f"{row['distance']:.2f}" if row["distance"] is not None else ""
        lines.append(f"{row['port']},{row['direction']},{row['buffer']},{row['master']},{row['status']},{distance}")
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(f"port_buffers: FAIL {fault}")
    measured = [row["distance"] for row in rows if row["distance"] is not None]
    farthest = f", farthest {max(measured):.2f} um" if measured else ""
    faulty = {fault.split()[0].rstrip(":") for fault in faults}
    print(f"port_buffers: {'FAIL' if faults else 'PASS'}, {len(rows) - len(faulty)} of {len(rows)} ports on one buffer "
          f"within {arguments.distance:g} um{farthest}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
