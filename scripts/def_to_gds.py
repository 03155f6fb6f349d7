# ----------------------------------------------------------------------------
# def_to_gds.py
# Routed DEF to GDS, with cell and block layouts merged
# ----------------------------------------------------------------------------
"""Stream a routed DEF to GDS in KLayout.

Run as: klayout -zz -rd def=... -rd lefs="..." -rd gds="..." -rd tech=... -rd out=... -r def_to_gds.py

The DEF is read with the technology's layer map and the LEFs, and every
cell then takes the drawing of the GDS files alone. A cell left empty fails
the run unless its name matches the pattern in 'empty' (the SRAMs, which
have no layout in the kit).
"""

import os
import re
import sys

import klayout.db as db

names = globals()
def_path = names["def"]
# LEF paths would count from the DEF's folder
lef_paths = [os.path.abspath(path) for path in names["lefs"].split()]
gds_paths = names["gds"].split()
tech_path = names["tech"]
out_path = names["out"]
empty = re.compile(names.get("empty", "^$"))

tech = db.Technology()
tech.load(tech_path)
options = tech.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
design = top.name

# Cells keep only the drawn layout of the GDS files, which merge by name
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_paths:
    layout.read(path)

# Only what the design places goes out
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

missing = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and not empty.search(cell.name))
if missing:
    print(f"def_to_gds: no layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)

result.write(out_path)
print(f"def_to_gds: wrote {out_path}, {result.cells()} cells")
