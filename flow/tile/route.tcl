#------------------------------------------------------------------------------
# route.tcl  Tile global and detailed routing, fill
#------------------------------------------------------------------------------

set stage_input     cts
set stage_output    route
set corners         {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# Shift paths stay in view for hold repair, as after the tree
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer $clock_wire_layer

#------------------------------------------------------------------------------
# Global routing
#------------------------------------------------------------------------------

# The route fails with an error unless overflow ends at zero
set_global_routing_layer_adjustment $signal_layers $route_adjustment
tee -variable congestion [list global_route \
    -guide_file $build_dir/reports/route.guide \
    -congestion_report_file $build_dir/reports/congestion.rpt \
    -verbose]
regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $congestion \
    -> resource demand usage overflow_h overflow_v overflow
puts "route: global route overflow $overflow ($overflow_h horizontal, $overflow_v vertical), usage $usage%"

#------------------------------------------------------------------------------
# Repair on global routes
#------------------------------------------------------------------------------

estimate_parasitics -global_routing
source [file join [file dirname [info script]] report_timing.tcl]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
source [file join [file dirname [info script]] report_timing.tcl]

# Detailed routing starts only on a setup miss that it can still close
if {[worst_slack -max] < -$route_start_miss} {
    error "setup misses by [format %.1f [expr {-[worst_slack -max]}]] ps on global routes, over $route_start_miss ps"
}

#------------------------------------------------------------------------------
# Detailed routing
#------------------------------------------------------------------------------

set_thread_count $route_threads
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations router violations left"
if {$violations > 0} {
    error "the router left $violations violations, listed in $build_dir/reports/route_drc.rpt"
}

set antenna_nets [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "route: $antenna_nets nets break antenna rules"

#------------------------------------------------------------------------------
# Fill and supply pins
#------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
source [file join [file dirname [info script]] stage_checks.tcl]

source [file join [file dirname [info script]] save.tcl]
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build_dir/final.v

#------------------------------------------------------------------------------
# Extracted timing
#------------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the writes above
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef
set stage_output final
source [file join [file dirname [info script]] report_timing.tcl]
