# Routed DEF of dsfec merged with the cells' layouts into one GDS

import glob
import os
import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def macro_names(path):
    with open(path) as lef:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))


# design_def, out, platform and macro_lef come from klayout's -rd options.

# Layer map and reader settings from the kit's technology file. Its LEF list
# counts from the DEF's folder, so the files are named here in full to keep
# the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), *cell_lefs, macro_lef]

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
if top is None or top.name != "dsfec":
    fail(f"{design_def} has no single top cell dsfec")

# Cell layouts. The libraries stay referenced, or their cells go with them.
libraries = []
library_cells = {}
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    libraries.append(pya.Layout())
    libraries[-1].read(path)
    for cell in libraries[-1].each_cell():
        library_cells.setdefault(cell.name, cell)

# The masters that the DEF places. Everything else in the layout is a via.
with open(design_def) as source:
    text = source.read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.MULTILINE))

# The SRAM has no layout in the kit. Its cell stays empty, an instance with
# nothing drawn, and the checks take it as a black box with its LEF pins.
empty = macro_names(macro_lef)
missing = masters - set(library_cells) - empty
if missing:
    fail(f"no layout for {', '.join(sorted(missing))}")
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    cell.clear()
    if cell.name in library_cells:
        cell.copy_tree(library_cells[cell.name])

layout.write(out)
print(f"gds: {out}, {len(masters - empty)} cells from the kit's GDS;"
      f" {', '.join(sorted(masters & empty))} left empty, as the kit has no GDS for it")
