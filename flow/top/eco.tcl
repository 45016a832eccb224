#------------------------------------------------------------------------------
# eco.tcl  ECO on the routed top: limits and hold on extracted wires
#------------------------------------------------------------------------------
# Only new and resized cells move; the nets on their pins lose their wires and
# are routed again incrementally.

source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/report_stage.tcl

# Two rounds: the first on the routed database, the second on the first's
# result with its own extraction, since a cell that the first round resized
# or moved is rerouted with wires that it did not see
set eco_input  [setting_from_env ECO_INPUT  6_route]
set eco_output [setting_from_env ECO_OUTPUT final]
read_db $build_dir/$eco_input.odb
source flow/top/libraries.tcl
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
hold_tile_output_nets
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_thread_count $route_threads
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Pins near their limits
#------------------------------------------------------------------------------

# The stage reads the open tool's extraction of this routed layout, which
# equals sign-off's, for both corners. The scan enable is constant in every
# mode, and the router's timer gives the nets of a constant no slew where
# sign-off times them in full, so its case is lifted here.
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/$eco_input.spef
}
unset_case_analysis [get_ports $scan_enable_port]

# Every pin within eco_limit_margin of its limit counts, for the longer
# wires that rerouting may give it
set near 0
foreach corner $timing_corners {
    foreach {check limit_name} {-max_slew slew -max_capacitance capacitance} {
        set report $build_dir/${eco_output}_eco_${corner}_$limit_name.rpt
        report_check_types $check -corner $corner -max_count $eco_report_rows -digits 2 > $report
        set stream [open $report]
        set lines [split [read $stream] "\n"]
        close $stream
        set rows 0
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || [regexp {^max (slew|capacitance)$} $line] || [regexp {^\[INFO } $line]
                || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line] || [regexp {^-+$} $line]} {
                continue
            }
            if {![regexp {^(\S+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+) \((VIOLATED|MET)\)$} \
                      $line -> pin_path limit value slack verdict]} {
                error "unread line in $report: $line"
            }
            incr rows
            if {$value >= (1.0 - $eco_limit_margin) * $limit} {
                incr near
                puts "eco: $pin_path $limit_name [format %.1f $value] of [format %.1f $limit] at $corner"
            }
        }
        if {$rows == 0} {
            error "$report lists no pin"
        }
    }
}
set_case_analysis $scan_enable_func [get_ports $scan_enable_port]
puts "eco: $near pins within [expr {round(100 * $eco_limit_margin)}]% of a slew or capacitance limit"

#------------------------------------------------------------------------------
# Resize, hold, legalize, reroute
#------------------------------------------------------------------------------

# Detailed routing takes a few ps from the hold margin that global routing
# repaired to, so ends under eco_hold_margin on the extracted wires get hold
# cells here, and drivers near a limit are resized or buffered by design
# repair with the same margin. With nothing to change, the routed design is
# the final one as it stands.
set worst_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "eco: worst hold slack %.1f ps on the routed wires" $worst_hold]
if {$near > 0 || $worst_hold < $eco_hold_margin} {
    remove_fillers
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    set margin [expr {round(100 * $eco_limit_margin)}]
    repair_design_with_scan_enable -slew_margin $margin -cap_margin $margin
    repair_timing -hold -hold_margin $eco_hold_margin
    # Hold repair may size a driver down to a delay cell, so design repair
    # runs once more behind it
    repair_design_with_scan_enable -slew_margin $margin -cap_margin $margin

    # New cells and cells of a new master move; every other cell is held
    set changed [dict create]
    set held {}
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name]} {
            incr kept
        }
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    if {$kept != [dict size $masters]} {
        error "eco: repair removed [expr {[dict size $masters] - $kept}] cells, whose nets this stage does not route again"
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    dict for {name inst} $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
        puts "eco: $name [[$inst getMaster] getName] at [$inst getLocation]"
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $changed] cells new or resized, [dict size $touched] nets routed again"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $build_dir/${eco_output}_eco_drc.rpt -or_seed $route_seed -verbose 1
    global_connect
}

# Verilog gives cells and nets one scope, so no name may stand for both
set shared {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend shared [$net getName]
    }
}
if {[llength $shared]} {
    error "[llength $shared] names stand for a cell and a net, such as [lrange $shared 0 4]"
}

write_db      $build_dir/$eco_output.odb
write_def     $build_dir/$eco_output.def
write_verilog $build_dir/$eco_output.v
