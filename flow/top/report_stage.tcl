#------------------------------------------------------------------------------
# report_stage.tcl  Slack, cells and area of a saved stage
#------------------------------------------------------------------------------

# Setup and hold by corner in ps, with the cell count and area, to the log
# and to REPORT
proc report_stage {stage report} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }

    set out [open $report w]
    puts $out [format "%-8s %-7s %10s %12s %10s %12s" stage corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set line [format "%-8s %-7s %10.1f %12.1f %10.1f %12.1f" $stage $name \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
        puts $out $line
        puts "report_stage: $line"
    }
    set line [format "%-8s cells %d, area %.1f um2 (no macros, tiles, taps or fill)" $stage $cells $area]
    puts $out $line
    puts "report_stage: $line"
    close $out

    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format end >> $report
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format end >> $report
    report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 >> $report

    # Clock gate enables, which the groups above may leave out
    set gate_enables {}
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
        lappend gate_enables [get_pins [get_full_name $gate]/ENA]
    }
    if {$gate_enables ne ""} {
        report_checks -path_delay max -to $gate_enables -endpoint_path_count 1 -fields {slew cap fanout} \
            -digits 1 >> $report
        set gate_path [lindex [find_timing_paths -path_delay max -to $gate_enables] 0]
        set line [format "%-8s worst clock gate enable %.1f ps" $stage [get_property $gate_path slack]]
        puts "report_stage: $line"
    }
    report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
