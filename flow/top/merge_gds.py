#------------------------------------------------------------------------------
# merge_gds.py  Routed top DEF merged with cell layouts into GDS
#------------------------------------------------------------------------------

import os
import re
import sys

import pya

# Variables from klayout -rd
def_file = globals()["def_file"]
out_file = globals()["out_file"]
tech_file = globals()["tech_file"]
lef_files = [os.path.abspath(name) for name in globals()["lef_files"].split()]
gds_files = globals()["gds_files"].split()
allow_empty = re.compile(globals()["allow_empty"])

#------------------------------------------------------------------------------
# DEF through the platform's layer map
#------------------------------------------------------------------------------

# The LEF files are given as absolute paths, because the reader takes others
# from the DEF's folder and a miss there only drops the vias with a warning
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: {def_file} read, top cell {top.name}, dbu {layout.dbu}")

#------------------------------------------------------------------------------
# LEF views of the macros emptied
#------------------------------------------------------------------------------

macro_names = set()
for lef in lef_files:
    with open(lef) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro_names.add(match.group(1))

used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in macro_names:
        used.add(cell.name)
        cell.clear()
print(f"merge_gds: {len(used)} macros in use, their LEF views emptied")

#------------------------------------------------------------------------------
# Cell layouts
#------------------------------------------------------------------------------

# Each layout replaces the cell of its name. The tile's own copies of kit
# cells and vias are the same as the kit's, so replacing them is harmless.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files:
    source = pya.Layout()
    source.read(gds)
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"merge_gds: {gds} has dbu {source.dbu}, the DEF {layout.dbu}")
    layout.read(gds, gds_options)
    print(f"merge_gds: {gds} read")

# Kit cells that nothing places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

#------------------------------------------------------------------------------
# Check and write
#------------------------------------------------------------------------------

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top.name:
    sys.exit(f"merge_gds: top cells {[cell.name for cell in tops]}")

empty = []
allowed = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        (allowed if allow_empty.fullmatch(name) else empty).append(name)
if empty:
    sys.exit(f"merge_gds: no layout for {len(empty)} cells, such as {empty[:5]}")
for name in allowed:
    print(f"merge_gds: {name} has no layout and stays an empty black box")

layout.write(out_file)
print(f"merge_gds: {out_file} written, {layout.cells()} cells")
