#------------------------------------------------------------------------------
# route.tcl  Global and detailed routing, fill and final views
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/report_stage.tcl

read_db $build_dir/4_cts.odb
source flow/top/libraries.tcl
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
hold_tile_output_nets
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_thread_count $route_threads

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------

# Signals stay on M7 and below, so that M8 and M9 carry the mesh alone
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}

file delete -force $build_dir/congestion.rpt
global_route -verbose -congestion_iterations $route_rounds -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage groute $build_dir/groute_before_repair.rpt

repair_design_with_scan_enable -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $route_hold_margin
# Hold repair may size a driver down to a delay cell, whose slew on a long
# wire then passes the limit, so design repair runs once more behind it
repair_design_with_scan_enable -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement -max_displacement $max_displacement

# The repaired design is routed again in full, since the incremental update
# gives the nets that it moves only three passes. The first route's
# congestion markers are dropped beforehand, since a route that stores none
# of its own writes the earlier ones into its report.
set marker_category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$marker_category ne "NULL"} {
    odb::dbMarkerCategory_destroy $marker_category
}
file delete -force $build_dir/congestion.rpt
global_route -verbose -congestion_iterations $route_rounds -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage groute $build_dir/groute_timing.rpt
write_db $build_dir/5_groute.odb

# The router passes a route with a few full gcells on to detailed routing.
# Its congestion report lists each gcell edge whose use passes the capacity
# held back for pin access, and detailed routing starts only with none.
set overflow 0
if {[file exists $build_dir/congestion.rpt]} {
    set report [open $build_dir/congestion.rpt]
    set overflow [regexp -all {violation type} [read $report]]
    close $report
}
puts "global route: $overflow gcell edges over the held-back capacity"
if {$overflow > 0} {
    error "global route ends with $overflow gcell edges over capacity (congestion.rpt), detailed routing not started"
}

# Detailed routing starts only on a design that nearly meets its period
set worst_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$worst_setup < -$route_wns_gate * $route_period} {
    error [format "setup WNS %.1f ps at global route is beyond %.0f%% of the period, detailed routing not started" \
        $worst_setup [expr {100 * $route_wns_gate}]]
}

#------------------------------------------------------------------------------
# Fill ahead of detailed routing
#------------------------------------------------------------------------------

# Fill and decaps go in before the router, so that its wires keep their
# spacing to them
filler_placement $fill_cells
global_connect
check_placement

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

detailed_route -output_drc $build_dir/route_drc.rpt -or_seed $route_seed -verbose 1
global_connect

# Verilog gives cells and nets one scope, so no name may stand for both
set block [ord::get_db_block]
set shared {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend shared [$net getName]
    }
}
if {[llength $shared]} {
    error "[llength $shared] names stand for a cell and a net, such as [lrange $shared 0 4]"
}

write_db      $build_dir/6_route.odb
write_def     $build_dir/6_route.def
write_verilog $build_dir/6_route.v

#------------------------------------------------------------------------------
# Timing on extracted wires
#------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route $build_dir/route_timing.rpt
report_clock_skew > $build_dir/route_skew.rpt
