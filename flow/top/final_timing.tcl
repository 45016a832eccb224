#------------------------------------------------------------------------------
# final_timing.tcl  Slack and limits of the final top on sign-off's wires
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/report_stage.tcl

read_db $build_dir/final.odb
source flow/top/libraries.tcl
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/final.spef
}

report_stage final $build_dir/final_timing.rpt

# Worst slews and loads, with the scan enable's case lifted as in the ECO
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -max_count 5 -digits 2 > $build_dir/final_limits.rpt
set_case_analysis $scan_enable_func [get_ports $scan_enable_port]
report_clock_skew > $build_dir/final_skew.rpt
