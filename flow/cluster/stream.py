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
# Each file fills the frames that it has a cell for, with that cell's shapes and instances. A child that an earlier
# file filled is shared, so the kit's cells inside the engine's GDS are not drawn twice, and any other child (the
# engine's vias and memories) comes in as a copy of its own.
filled = set()


def fill(frame, source, found):
    children = {}
    for index in found.each_child_cell():
        child = source.cell(index)
        if child.name in filled:
            children[index] = layout.cell(child.name).cell_index()
        else:
            copy = layout.create_cell(layout.unique_cell_name(child.name))
            copy.copy_tree(child)
            children[index] = copy.cell_index()
    for instance in found.each_inst():
        placement = instance.cell_inst.dup()
        placement.cell_index = children[instance.cell_index]
        frame.insert(placement)
    for index in source.layer_indexes():
        frame.shapes(layout.layer(source.get_info(index))).insert(found.shapes(index))


for path in layout_files:
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        print(f"Stream: {path} has a unit of {source.dbu} um, not {layout.dbu} um")
        sys.exit(1)
    for frame in list(layout.each_cell()):
        name = frame.name
        if frame.cell_index() == top.cell_index() or name in filled or not frame.is_empty():
            continue
        found = source.cell(name)
        if found is None:
            continue
        fill(frame, source, found)
        filled.add(name)

empty_cells = sorted(frame.name for frame in layout.each_cell() if frame.is_empty())
missing = [name for name in empty_cells if not allow_empty.fullmatch(name)]
if missing:
    print(f"Stream: no layout for {', '.join(missing)}")
    sys.exit(1)

# The library and structure dates are written as zeros, so that the same DEF always streams to the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"Stream: {out} with {len(filled)} cell layouts, {len(empty_cells)} empty macros")
