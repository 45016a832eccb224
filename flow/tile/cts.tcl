#------------------------------------------------------------------------------
# cts.tcl  Tile clock tree and repair
#------------------------------------------------------------------------------

set stage_input  placed
set stage_output cts
set corners      {slow fast}
source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew

#------------------------------------------------------------------------------
# Constraints against the tree
#------------------------------------------------------------------------------

# Port delays now count from the mean arrival of the tree
set clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# scan_en is left free so that repair also sees the shift paths, scan_in
# to the first SI of each chain and QN to SI along it. Sign-off holds it
# in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_clock_latency
source [file join [file dirname [info script]] report_timing.tcl]

source [file join [file dirname [info script]] save.tcl]
