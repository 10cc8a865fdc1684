#!/usr/bin/env python3
"""Writes the derived files of the power breakdown cases from matching/instances.tsv."""

import json
import tomllib
from pathlib import Path

HERE = Path(__file__).parent
LIMITS = HERE.parents[2] / "signoff" / "dsfec.limits.toml"
REFERENCE = HERE.parents[2] / "runs" / "r14_dsfec_power.rst"

# The timer's group of each cell of block.def. The fill cell has no Liberty and no group.
GROUPS = {
    "clock": ["clkbuf_0_clk_core", "u_kes.u_array_gate.u_icg", "clkbuf_leaf_37__05256_", "clkbuf_leaf_78_clk_core",
              "sram_clock_buffer2700"],
    "sequential": ["u_kes.g_element[0].u_pe.delta[0]$_DFF_P_", "u_delay_line.dl_rd_sel[0]$_DFF_P_",
                   "u_out_stage.fs_data[0]$_DFF_P_", "spare_core_01_flop"],
    "combinational": ["_62140_", "_46344_", "_46368_", "_46375_", "_46152_", "input1", "output49",
                      "spare_core_01_tielo"],
    "macro": ["u_delay_line.u_dl[0].lo.u_macro"],
}
WORKLOAD_NS = 257387.2574
RAISED = "u_kes.g_element[0].u_pe.delta[0]$_DFF_P_"
RAISE_W = 10e-6


def write(path, text):
    path.parent.mkdir(exist_ok=True)
    path.write_text(text, encoding="utf-8")


lines = (HERE / "matching" / "instances.tsv").read_text(encoding="utf-8").splitlines()
header = lines[0].split("\t")
rows = {line.split("\t")[0]: line.split("\t") for line in lines[1:]}
watts = {name: [float(value) for value in fields[2:]] for name, fields in rows.items()}

allowance_mw = tomllib.loads(LIMITS.read_text(encoding="utf-8"))["power"]["macro_mw"]["fakeram_32x46"]
figures = {f"{group}_power_mw": sum(watts[name][3] for name in names) * 1e3 for group, names in GROUPS.items()}
figures["macro_power_mw"] += allowance_mw * len(GROUPS["macro"])
figures["power_mw"] = sum(values[3] for values in watts.values()) * 1e3 + allowance_mw * len(GROUPS["macro"])
for column, part in (("internal", 0), ("switching", 1), ("leakage", 2)):
    figures[f"{column}_power_mw"] = sum(values[part] for values in watts.values()) * 1e3
figures["workload_ns"] = WORKLOAD_NS
report = {"name": "power_breakdown_case", "figures": dict(sorted(figures.items()))}
write(HERE / "matching" / "report.json", json.dumps(report, indent=1) + "\n")

# One register draws 10 uW more in the table than the figures hold
raised = [header] + [fields[:2] + [repr(float(fields[2]) + RAISE_W)] + fields[3:5] + [repr(float(fields[5]) + RAISE_W)]
                     if name == RAISED else fields for name, fields in rows.items()]
write(HERE / "differing" / "instances.tsv", "".join("\t".join(fields) + "\n" for fields in raised))

# The leakage column left out
leakage = header.index("leakage_w")
write(HERE / "missing_column" / "instances.tsv",
      "".join("\t".join(fields[:leakage] + fields[leakage + 1:]) + "\n" for fields in [header] + list(rows.values())))

# One row cut short by its last field
short = [header] + [fields[:-1] if name == RAISED else fields for name, fields in rows.items()]
write(HERE / "unparsed_line" / "instances.tsv", "".join("\t".join(fields) + "\n" for fields in short))

# The clock figure left out
write(HERE / "missing_figure" / "report.json",
      json.dumps({"name": report["name"], "figures": {key: value for key, value in report["figures"].items()
                                                      if key != "clock_power_mw"}}, indent=1) + "\n")

# A later run of the same netlist that reads 0.010 mW more
later = {"name": report["name"], "figures": dict(report["figures"], power_mw=report["figures"]["power_mw"] + 0.010)}
write(HERE / "later_run" / "report.json", json.dumps(later, indent=1) + "\n")

# Release 1.5's report broken three ways for the comparison: its table by
# unit left out, one unit renamed at the same width, and one row cut short
reference = REFERENCE.read_text(encoding="utf-8").split("\n")
origin = [".. Written by tests/cases/power_breakdown/make_cases.py from runs/r14_dsfec_power.rst, broken on purpose", ""]
start = reference.index("By unit")
rules = [index for index in range(start, len(reference)) if reference[index].startswith("====")]
write(HERE / "reference_no_units" / "reference.rst", "\n".join(origin + reference[:start] + reference[rules[2] + 1:]))
renamed = [line.replace("Solver ", "Decoder", 1) if line.startswith("Solver ") else line for line in reference]
write(HERE / "reference_unknown_unit" / "reference.rst", "\n".join(origin + renamed))
short = [line.rsplit(None, 1)[0] if line.startswith("Syndromes ") else line for line in reference]
write(HERE / "reference_unparsed_row" / "reference.rst", "\n".join(origin + short))

# One combinational cell of the solver swapped to SLVT, as the repair steps may do
SWAPPED = "_46344_"
swapped = [fields[:1] + [fields[1].replace("_75t_R", "_75t_SL")] + fields[2:] if name == SWAPPED else fields
           for name, fields in rows.items()]
write(HERE / "slvt_swap" / "instances.tsv", "".join("\t".join(fields) + "\n" for fields in [header] + swapped))
block = (HERE / "block.def").read_text(encoding="utf-8")
write(HERE / "slvt_swap" / "block.def", block.replace(f"- {SWAPPED} OR2x2_ASAP7_75t_R ", f"- {SWAPPED} OR2x2_ASAP7_75t_SL "))
