import os
import re
import sys

import klayout.db as db

top_name = os.environ["DESIGN_TOP"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# LAYOUT FROM THE DEF
# The kit's technology file maps routing, pins (datatype 251) and labels
# (datatype 2). Its LEF paths count from the DEF's folder, so the LEFs are
# named here in full, or the signal vias would be lost. Regions and placement
# blockages are no masks and would land on a layer of their own.
technology = db.Technology()
technology.load(os.environ["LAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)

# CELLS FROM THE KIT
# The cells that the LEFs drew are emptied and filled from the kit's GDS;
# the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# CHECKS
failures = []
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        failures.append(f"{cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        failures.append(f"{cell.name} is placed nowhere")
for message in failures:
    print(f"GDS: {message}")
if failures:
    sys.exit(1)

# The library and structure dates are written as zeros, so that the same DEF always streams to the same bytes.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(os.environ["GDS"], save_options)
print(f"GDS: {merged.cells()} cells written to {os.environ['GDS']}")
