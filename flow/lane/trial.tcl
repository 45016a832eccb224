#------------------------------------------------------------------------------
# trial.tcl  One run buffer lane alone, placed, clocked and routed
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/read_design.tcl

set block [ord::get_db_block]
set rams  [find_rams]
file mkdir $lane_build_dir

#------------------------------------------------------------------------------
# Cut one lane out of the top netlist
#------------------------------------------------------------------------------

set macros [list [dict get $rams 0,$lane_trial_lane] [dict get $rams 1,$lane_trial_lane]]
set keep [dict create]
foreach inst [concat $macros [lane_cells $macros]] {
    dict set keep $inst 1
}

# Nets that cross the cut become ports of the trial
set crossing [dict create]
dict for {inst flag} $keep {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $crossing $net]} {
            continue
        }
        set driven_inside 0
        set loads_outside 0
        set driven_outside 0
        foreach other [$net getITerms] {
            set inside [dict exists $keep [$other getInst]]
            if {[$other isOutputSignal]} {
                if {$inside} { set driven_inside 1 } else { set driven_outside 1 }
            } elseif {!$inside} {
                set loads_outside 1
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driven_outside 1 } else { set loads_outside 1 }
        }
        if {$driven_outside && [llength [$net getBTerms]] == 0} {
            dict set crossing $net INPUT
        } elseif {$driven_inside && $loads_outside && [llength [$net getBTerms]] == 0} {
            dict set crossing $net OUTPUT
        }
    }
}

foreach inst [$block getInsts] {
    if {![dict exists $keep $inst]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && ![$net isSpecial]} {
        foreach bterm [$net getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
        odb::dbNet_destroy $net
    }
}
set port_count [dict create INPUT 0 OUTPUT 0]
dict for {net direction} $crossing {
    set index [dict get $port_count $direction]
    set bterm [odb::dbBTerm_create $net [string tolower $direction]_$index]
    $bterm setIoType $direction
    dict incr port_count $direction
}

set cell_count [expr {[llength [$block getInsts]] - 2}]
puts [format "Lane %d: %d cells, %d input and %d output ports" $lane_trial_lane $cell_count \
    [dict get $port_count INPUT] [dict get $port_count OUTPUT]]

#------------------------------------------------------------------------------
# Bank 0 mirrored, the column, bank 1, and rows above and below
#------------------------------------------------------------------------------

set ram_view [[lindex $macros 0] getMaster]
set ram_w    [microns [$ram_view getWidth]]
set ram_h    [microns [$ram_view getHeight]]
set row_h    0.27
set margin   [expr {$lane_margin_rows * $row_h}]
set die_w    [snap_up [expr {2 * $ram_w + $lane_column}] 0.054]
set die_h    [expr {$ram_h + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h]
source $platform_dir/openRoad/make_tracks.tcl

place_macro -macro_name [[lindex $macros 0] getName] -location [list 0 $margin] -orientation MY
place_macro -macro_name [[lindex $macros 1] getName] -location [list [expr {$ram_w + $lane_column}] $margin] -orientation R0
foreach macro $macros {
    $macro setPlacementStatus FIRM
}
set column_x1 [microns [[[lindex $macros 0] getBBox] xMax]]
set column_x2 [microns [[[lindex $macros 1] getBBox] xMin]]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Inputs arrive from the strip above, outputs leave through the strip below
set inputs  {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs [get_ports [$bterm getName]]
    } else {
        lappend outputs [get_ports [$bterm getName]]
    }
}
set_io_pin_constraint -pin_names $inputs  -region "top:$column_x1-$column_x2"
set_io_pin_constraint -pin_names $outputs -region "bottom:$column_x1-$column_x2"
set_io_pin_constraint -pin_names [get_ports clk] -region "top:$column_x1-$column_x2"
place_pins -hor_layers M4 -ver_layers "M5 M7" -min_distance 1 -min_distance_in_tracks

#------------------------------------------------------------------------------
# Grid
#------------------------------------------------------------------------------

add_global_connection -net $core_power -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $core_power -ground $ground_net
source flow/top/grid_cells.tcl
pdngen

write_db $lane_build_dir/1_floorplan.odb

#------------------------------------------------------------------------------
# Constraints of the cut
#------------------------------------------------------------------------------

# Ports meet registers of the spine and keep the tile's share of the period,
# counted from the mean clock arrival once the tree is built
set period 1250
set outside [expr {(1 - $lane_port_budget) * $period}]
set sdc [open $lane_build_dir/lane.sdc w]
puts $sdc "create_clock -name clk -period $period \[get_ports clk\]"
puts $sdc "set_clock_uncertainty -setup 38 \[get_clocks clk\]"
puts $sdc "set_clock_uncertainty -hold 8 \[get_clocks clk\]"
puts $sdc "source /opt/signoff/sdc.tcl"
puts $sdc "set lane_clock \[at_mean_arrival clk\]"
puts $sdc "set lane_inputs \[delete_from_list \[all_inputs\] \[get_ports clk\]\]"
puts $sdc "set_input_delay  {*}\$lane_clock -max $outside \$lane_inputs"
puts $sdc "set_input_delay  {*}\$lane_clock -min $lane_input_min \$lane_inputs"
puts $sdc "set_output_delay {*}\$lane_clock -max $outside \[all_outputs\]"
puts $sdc "set_output_delay {*}\$lane_clock -min 0 \[all_outputs\]"
puts $sdc "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs\]"
puts $sdc "set_load 5 \[all_outputs\]"
puts $sdc "set_timing_derate -early 0.95"
puts $sdc "set_timing_derate -late 1.05"
puts $sdc "set_timing_derate -early -cell_delay 0.90 \[get_lib_cells */$ram_master\]"
puts $sdc "set_timing_derate -late -cell_delay 1.10 \[get_lib_cells */$ram_master\]"
close $sdc
read_sdc $lane_build_dir/lane.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set_routing_layers -signal $routing_layers -clock $clock_layers
global_placement -timing_driven -density $lane_density
estimate_parasitics -placement
repair_design
detailed_placement
write_db $lane_build_dir/2_place.odb

#------------------------------------------------------------------------------
# Clock tree and hold repair
#------------------------------------------------------------------------------

set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $lane_cts_buffers
set ::clock_tree_built 1
read_sdc $lane_build_dir/lane.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

repair_timing -setup
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $lane_hold_margin
detailed_placement
write_db $lane_build_dir/3_cts.odb

#------------------------------------------------------------------------------
# Column use and routes, as built and with the hold allowance
#------------------------------------------------------------------------------

set column_area [expr {($column_x2 - $column_x1 - 2 * $macro_row_halo) * $ram_h}]

proc column_use {} {
    upvar column_area column_area margin margin ram_h ram_h
    set inside 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set y [microns [lindex [$inst getLocation] 1]]
        if {$y >= $margin && $y < $margin + $ram_h} {
            set inside [expr {$inside + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return [list $inside [expr {100 * $inside / $column_area}]]
}

set results {}
foreach case {built allowance} {
    if {$case eq "allowance"} {
        # The top's tree may clock a macro later than the lane registers. An
        # extra hold requirement on the macro clock pins stands for that skew
        # and fills the column with about five hold cells a macro input.
        foreach macro $macros {
            set_clock_uncertainty -hold [expr {8 + $lane_hold_allowance}] [get_pins [$macro getName]/clk]
        }
        repair_timing -hold -hold_margin $lane_hold_margin -max_buffer_percent 100
        detailed_placement
    }
    global_route -verbose -allow_congestion -congestion_report_file $lane_build_dir/congestion_$case.rpt
    estimate_parasitics -global_routing
    lassign [column_use] area share
    dict set results $case cells   [expr {[llength [$block getInsts]] - 2}]
    dict set results $case buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
    dict set results $case area    $area
    dict set results $case share   $share
    dict set results $case setup   [expr {1e12 * [sta::worst_slack_cmd max]}]
    dict set results $case hold    [expr {1e12 * [sta::worst_slack_cmd min]}]
    write_db  $lane_build_dir/4_route_$case.odb
    write_def $lane_build_dir/4_route_$case.def
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set inputs_at_macros [expr {[llength [signal_pins [lindex $macros 0] INPUT]] + [llength [signal_pins [lindex $macros 1] INPUT]]}]
set report [open $lane_build_dir/lane_trial.rpt w]
puts $report [format "Lane %d trial, column %.2f um between the macros, %.1f um2 of rows" \
    $lane_trial_lane [expr {$column_x2 - $column_x1}] $column_area]
puts $report [format "  cells cut from the top         %6d" $cell_count]
puts $report [format "  macro signal inputs            %6d" $inputs_at_macros]
puts $report ""
puts $report [format "%-12s %7s %12s %10s %8s %9s %9s" case cells "hold cells" "cells um2" "column" "setup ps" "hold ps"]
dict for {case figures} $results {
    puts $report [format "%-12s %7d %12d %10.1f %7.1f%% %9.1f %9.1f" $case \
        [dict get $figures cells] [dict get $figures buffers] [dict get $figures area] [dict get $figures share] \
        [dict get $figures setup] [dict get $figures hold]]
}
close $report
puts [exec cat $lane_build_dir/lane_trial.rpt]

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -digits 1
report_clock_skew
