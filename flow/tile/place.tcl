#------------------------------------------------------------------------------
# place.tcl  Tile placement, scan stitching and repair
#------------------------------------------------------------------------------

set stage_input  grid
set stage_output placed
source [file join [file dirname [info script]] load.tcl]
file mkdir $build_dir/reports $build_dir/views

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

#------------------------------------------------------------------------------
# Design repair
#------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] report_timing.tcl]

source [file join [file dirname [info script]] save.tcl]

#------------------------------------------------------------------------------
# Early abstract
#------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
