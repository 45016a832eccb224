#------------------------------------------------------------------------------
# gds.py  Routed tile DEF merged with the kit's cell layouts
#------------------------------------------------------------------------------

import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

#------------------------------------------------------------------------------
# Reader options
#------------------------------------------------------------------------------

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, where it
# is not. Without it the signal vias are lost with only a warning, so every
# LEF is given by its full path.
flavours = ["R", "L", "SL"]
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours
]
lefdef.read_lef_with_def = False

# Every cell comes from the kit's GDS, never from LEF geometry
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours
]

#------------------------------------------------------------------------------
# Merge
#------------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_path, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# A cell with no shapes and no children means a layout that was not found
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[0]}")

layout.write(gds_path)
print(f"gds: {top.name} with {top.child_instances()} instances of {layout.cells() - 1} cells, written to {gds_path}")
