#------------------------------------------------------------------------------
# report_timing.tcl  Slack, worst paths and area of a tile stage
#------------------------------------------------------------------------------

set report [file join $build_dir reports $stage_output.timing.rpt]
set worst  [file join $build_dir reports $stage_output.paths.tsv]

# Worst paths of each kind, one line each, with the cells between the ends
proc path_rows {table kind args} {
    global report_paths
    foreach path_end [find_timing_paths -path_delay max -group_path_count $report_paths \
                          -endpoint_path_count 1 -sort_by_slack {*}$args] {
        set points [get_property $path_end points]
        set levels -1
        foreach point $points {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
                incr levels
            }
        }
        puts $table [format "%s\t%.1f\t%.1f\t%d\t%s\t%s" $kind \
            [get_property $path_end slack] [get_property [lindex $points end] arrival] $levels \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}

set table [open $worst w]
puts $table "kind\tslack_ps\tarrival_ps\tlevels\tstartpoint\tendpoint"
path_rows $table reg_to_reg -from [all_registers -clock_pins] -to [all_registers -data_pins]
path_rows $table in_to_reg  -from [all_inputs] -to [all_registers -data_pins]
path_rows $table reg_to_out -from [all_registers -clock_pins] -to [all_outputs]

# Clock gate enables are no register data pins, so they get a list of their own
set gate_enables {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    lappend gate_enables [get_pins [get_full_name $gate]/ENA]
}
if {$gate_enables ne ""} {
    path_rows $table gating -to $gate_enables
}
close $table

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $report
if {$gate_enables ne ""} {
    report_checks -path_delay max -to $gate_enables -fields {fanout cap slew} -digits 1 >> $report
}
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
puts "report: $report, worst paths in $worst"

# Slack and size at each corner
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    puts [format "corner %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f (ps)" $corner \
        [worst_slack -max {*}$scene] [total_negative_slack -max {*}$scene] \
        [worst_slack -min {*}$scene] [total_negative_slack -min {*}$scene]]
}

set cell_count 0
set tap_count  0
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} {
        incr tap_count
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        incr fill_count
    } else {
        incr cell_count
    }
}
puts "cells: $cell_count cells, $tap_count taps, $fill_count fill and decap"
