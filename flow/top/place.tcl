#------------------------------------------------------------------------------
# place.tcl  Repair and detailed placement of the top
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl

read_db $build_dir/3_spares.odb
source flow/top/libraries.tcl
read_sdc $top_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
stage_hook place

#------------------------------------------------------------------------------
# Repair and legalization
#------------------------------------------------------------------------------

# Every switching port gets a buffer of its own beside its pin
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design_with_scan_enable
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap
detailed_placement -max_displacement $max_displacement
check_placement

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

#------------------------------------------------------------------------------
# Timing at placement
#------------------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one, ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set out [open $build_dir/place_timing.rpt w]
puts $out "Timing at placement, ideal clocks, wires estimated from the placement"
puts $out [format "  setup WNS  %8.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $out [format "  setup TNS  %8.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $out [format "  hold WNS   %8.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $out
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
    -sort_by_slack -format end >> $build_dir/place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 >> $build_dir/place_timing.rpt
