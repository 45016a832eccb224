#------------------------------------------------------------------------------
# timing.tcl  Setup and hold of the changed paths
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl

# One layout, base or changed, at the grade of the constraints
set layout_dir [setting_from_env TIMING_DIR build/eco/mersin_srt]
set report     [setting_from_env TIMING_REPORT $layout_dir/change_timing.rpt]
read_db $layout_dir/final.odb
source flow/top/libraries.tcl
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
    read_spef -corner $corner $layout_dir/final.spef
}

# The registers whose next state the change alters
set registers {
    {stat_err_partial$_SDFFE_PP0P_} {stat_err_count$_SDFFE_PP0P_}
    {stat_err_bist$_SDFFE_PP0P_}    {stat_err_wait$_SDFFE_PP0P_}
    {u_cfg.err_count$_SDFF_PP0_}
}
set out [open $report w]
puts $out [format "%-32s %-6s %10s %10s" register corner "setup ps" "hold ps"]
foreach name $registers {
    set pin [get_pins "[string map {\\ {}} $name]/D"]
    foreach corner $timing_corners {
        set setup [lindex [find_timing_paths -path_delay max -to $pin -corner $corner] 0]
        set hold  [lindex [find_timing_paths -path_delay min -to $pin -corner $corner] 0]
        set line [format "%-32s %-6s %10.1f %10.1f" $name $corner \
            [get_property $setup slack] [get_property $hold slack]]
        puts $out $line
        puts "change timing: $line"
    }
}
close $out
foreach name $registers {
    set pin [get_pins "[string map {\\ {}} $name]/D"]
    report_checks -path_delay max -to $pin -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -to $pin -fields {slew cap fanout} -digits 1 >> $report
}
