#------------------------------------------------------------------------------
# ir_estimate.tcl  Static drop on the floorplan grid, bumps as sources
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl

set timing_corners typical
read_db $build_dir/2_grid.odb
source flow/top/libraries.tcl
read_sdc $top_sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set block [ord::get_db_block]
set tiles [find_tiles]
set rams  [find_rams]

#------------------------------------------------------------------------------
# Trial spread of the top cells, kept out of the saved stages
#------------------------------------------------------------------------------

# The cells have no places yet. A quick wire-length placement within the
# guides spreads their current the way the floorplan will.
global_placement -density $place_density
detailed_placement
estimate_parasitics -placement

#------------------------------------------------------------------------------
# Power
#------------------------------------------------------------------------------

# Random keys and payloads at full rate toggle each data input half the cycles
set_power_activity -input -activity $ir_input_activity -duty 0.5
set_power_activity -input_ports [get_ports {rst_n fab_rst_n scan_en pmu_sleep_req bist_start}] \
    -activity 0 -duty 1

dict for {key ram} $rams {
    set_pdnsim_inst_power -inst [$ram getName] -power $ram_power_w -corner $ir_corner
}
dict for {number tile} $tiles {
    set_pdnsim_inst_power -inst [$tile getName] -power $tile_power_w -corner $ir_corner
}

# Cells other than macros and tiles, by the timer, with the margin on top
set blocks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set blocks [$inst getName] 1
    }
}
report_power -instances [get_cells *] -scene $ir_corner -digits 6 > $build_dir/ir_cell_power.rpt
lassign {0.0 0.0 0.0 0.0} internal switching leakage logic_power
set file [open $build_dir/ir_cell_power.rpt]
while {[gets $file line] >= 0} {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 0]]} {
        continue
    }
    lassign $line part_internal part_switching part_leakage part_total name
    if {[dict exists $blocks $name]} {
        continue
    }
    set internal    [expr {$internal + $part_internal}]
    set switching   [expr {$switching + $part_switching}]
    set leakage     [expr {$leakage + $part_leakage}]
    set logic_power [expr {$logic_power + $part_total}]
    set_pdnsim_inst_power -inst $name -power [expr {$part_total * $ir_logic_margin}] -corner $ir_corner
}
close $file
set logic_power [expr {$logic_power * $ir_logic_margin}]

#------------------------------------------------------------------------------
# Sources at the bumps, drop by net
#------------------------------------------------------------------------------

set points [dict create]
set file [open $build_dir/bump_points.csv]
foreach line [split [read $file] "\n"] {
    if {[string match #* $line] || [string match bump,* $line] || $line eq ""} {
        continue
    }
    lassign [split $line ,] name net layer x y
    dict lappend points $net [list $x $y]
}
close $file

set results {}
foreach net [list $core_power $ground_net $tile_power] {
    set volts [expr {$net eq $ground_net ? 0.0 : $supply_volts}]
    set_pdnsim_net_voltage -net $net -voltage $volts -corner $ir_corner
    set vsrc $build_dir/ir_$net.vsrc
    set out [open $vsrc w]
    foreach point [dict get $points $net] {
        puts $out [format "%.3f, %.3f, %.3f, %.2f" {*}$point $m9_width $volts]
    }
    close $out
    analyze_power_grid -net $net -corner $ir_corner -vsrc $vsrc \
        -voltage_file $build_dir/ir_$net.csv -error_file $build_dir/ir_$net.err
}

#------------------------------------------------------------------------------
# Drop at the cells and at each tile's pins
#------------------------------------------------------------------------------

proc worst_drop {csv volts {instance_pattern *}} {
    set worst 0.0
    set file [open $csv]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set name [lindex $fields 0]
        set voltage [lindex $fields end]
        if {![string match $instance_pattern $name]} {
            continue
        }
        set drop [expr {abs($volts - $voltage)}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $file
    return $worst
}

set report [open $build_dir/ir_estimate.rpt w]
puts $report "Static drop estimate before placement, corner $ir_corner, supply $supply_volts V"
puts $report [format "  logic power of the top    %6.1f mW (internal %.1f, switching %.1f, leakage %.2f, margin %.2f)" \
    [expr {$logic_power * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $ir_logic_margin]
puts $report [format "  run buffer macros         %6.1f mW (%d at %.1f mW)" \
    [expr {[dict size $rams] * $ram_power_w * 1e3}] [dict size $rams] [expr {$ram_power_w * 1e3}]]
puts $report [format "  tiles                     %6.1f mW (%d at %.1f mW)" \
    [expr {[dict size $tiles] * $tile_power_w * 1e3}] [dict size $tiles] [expr {$tile_power_w * 1e3}]]
puts $report ""
puts $report [format "%-10s %-14s %9s %7s %7s" net where "drop mV" "drop %" "budget"]
foreach net [list $core_power $ground_net $tile_power] {
    set volts [expr {$net eq $ground_net ? 0.0 : $supply_volts}]
    set drop [worst_drop $build_dir/ir_$net.csv $volts]
    puts $report [format "%-10s %-14s %9.2f %7.3f %7.1f" $net "worst pin" [expr {$drop * 1e3}] \
        [expr {100 * $drop / $supply_volts}] $ir_budget_pct]
    if {$net ne $core_power} {
        dict for {number tile} $tiles {
            set drop [worst_drop $build_dir/ir_$net.csv $volts "[$tile getName]*"]
            puts $report [format "%-10s %-14s %9.2f %7.3f %7.1f" $net [$tile getName] [expr {$drop * 1e3}] \
                [expr {100 * $drop / $supply_volts}] $ir_budget_pct]
        }
    }
}
close $report
puts [exec cat $build_dir/ir_estimate.rpt]
