#------------------------------------------------------------------------------
# place.tcl  Tile design and timing repair
#------------------------------------------------------------------------------

set stage_input  spares
set stage_output placed
source [file join [file dirname [info script]] load.tcl]
file mkdir $build_dir/reports

#------------------------------------------------------------------------------
# Design repair
#------------------------------------------------------------------------------

# Synthesis left key_valid and run_ready driving gates straight from their
# ports. Every input gets a buffer of its own, which later repairs keep.
buffer_ports -inputs

estimate_parasitics -placement
repair_design
detailed_placement

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] report_timing.tcl]

# A fault stops the stage before anything is written
source [file join [file dirname [info script]] stage_checks.tcl]

source [file join [file dirname [info script]] save.tcl]

#------------------------------------------------------------------------------
# Netlist and early abstract
#------------------------------------------------------------------------------

# Taps have no function, and the equivalence check has no view of them
write_verilog -remove_cells [list $tap_cell] $build_dir/placed.v
write_abstract_lef -bloat_occupied_layers $build_dir/placed.lef
