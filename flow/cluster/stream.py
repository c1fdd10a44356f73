import os
import re
import sys

import pya

# INPUTS
# Passed with -rd: the routed DEF, the GDS to write, the platform's technology file, space-separated lists of LEF
# files and cell layouts, and a pattern for the macros that have no layout.
def_file = globals()["def"]
lef_files = [os.path.abspath(path) for path in lefs.split()]
layout_files = layouts.split()
allow_empty = re.compile(empty)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
# LEF paths are given in full, since the reader takes them from the DEF's folder otherwise.
config.lef_files = lef_files
config.read_lef_with_def = False

# Regions and placement blockages are no masks, and would land on layers of their own.
config.produce_regions = False
config.produce_placement_blockages = False

# Cells come as empty frames from the DEF and take their layout from the cell and engine GDS files below.
config.macro_resolution_mode = 2

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each file fills the frames that it has a cell for. A cell that an earlier file filled keeps that layout, so the
# kit's cells inside the engine's GDS are not drawn twice.
filled = set()
for path in layout_files:
    source = pya.Layout()
    source.read(path)
    for frame in list(layout.each_cell()):
        name = frame.name
        if frame.cell_index() == top.cell_index() or name in filled:
            continue
        found = source.cell(name)
        if found is None:
            continue
        frame.clear()
        frame.copy_tree(found)
        filled.add(name)

# Cells that copy_tree brought in twice under a new name are folded back into the one that was filled.
for cell in list(layout.each_cell()):
    base = cell.name.split("$")[0]
    if "$" in cell.name and base in filled:
        original = layout.cell(base)
        for parent in cell.each_parent_inst():
            parent.inst().cell_index = original.cell_index()
        cell.delete()

empty_cells = sorted(frame.name for frame in layout.each_cell() if frame.is_empty())
missing = [name for name in empty_cells if not allow_empty.fullmatch(name)]
if missing:
    print(f"Stream: no layout for {', '.join(missing)}")
    sys.exit(1)

layout.write(out)
print(f"Stream: {out} with {len(filled)} cell layouts, {len(empty_cells)} empty macros")
