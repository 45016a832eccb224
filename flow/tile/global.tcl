#------------------------------------------------------------------------------
# global.tcl  Tile global placement and scan stitching
#------------------------------------------------------------------------------

set stage_input  grid
set stage_output global
source [file join [file dirname [info script]] load.tcl]
file mkdir $build_dir/reports

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

source [file join [file dirname [info script]] save.tcl]
