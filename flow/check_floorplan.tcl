#------------------------------------------------------------------------------
# check_floorplan.tcl  Placed tile against floorplan and scan targets
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] tile settings.tcl]

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------

set target_utilization 58.0
set target_util_band   2.0
set target_aspect      2.5
set target_aspect_band 0.15
set target_pin_edge    south
set target_tap_reach   30.0
set target_chains      16
set target_chain_max   350

set limits_file [open signoff/srt_tile.limits.toml]
set limits [read $limits_file]
close $limits_file
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> target_signal_top
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> target_supply_top

set failures 0
proc result {name ok text} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
    if {!$ok} {
        incr failures
    }
}

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

set def_file $::env(CHECK_DEF)
if {![file exists $def_file]} {
    error "no placed layout at $def_file"
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    global units
    return [expr {$value / double($units)}]
}

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

result settings/utilization [expr {abs(100 * $utilization - $target_utilization) < 1e-6}] \
    [format "flow aims at %.1f%%, target %.1f%%" [expr {100 * $utilization}] $target_utilization]
set outline_aspect [expr {$die_height / $die_width}]
result settings/aspect [expr {abs($outline_aspect - $target_aspect) <= $target_aspect_band}] \
    [format "fixed outline %.3f x %.3f um, aspect %.3f, target %.2f within %.2f" \
        $die_width $die_height $outline_aspect $target_aspect $target_aspect_band]
result settings/layers [expr {[lindex [split $signal_layers -] end] eq $target_signal_top
                              && [lindex [split $clock_layers -] end] eq $target_signal_top
                              && $top_supply_layer eq $target_supply_top}] \
    "signals $signal_layers, clocks $clock_layers, supply to $top_supply_layer"
result settings/taps [expr {$tap_distance <= $target_tap_reach}] \
    "tap distance $tap_distance um, reach $target_tap_reach um"
result settings/chains [expr {$scan_chains == $target_chains && $scan_chain_max <= $target_chain_max}] \
    "$scan_chains chains of at most $scan_chain_max flops"

#------------------------------------------------------------------------------
# Outline and utilization
#------------------------------------------------------------------------------

set cell_area 0.0
set taps {}
set cells {}
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$type eq "CORE_WELLTAP"} {
        lappend taps $inst
    } elseif {[string match CORE* $type]} {
        lappend cells $inst
    }
}
result placed [expr {$unplaced eq ""}] \
    "[llength $unplaced] of [llength [$block getInsts]] instances unplaced[expr {$unplaced eq "" ? "" : ", such as [lindex $unplaced 0]"}]"

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used      [expr {100.0 * $cell_area / $core_area}]
result utilization [expr {abs($used - $target_utilization) <= $target_util_band}] \
    [format "%.1f%% of the core (%.1f um2 of cells and taps over %.1f um2), target %.0f +- %.0f" \
        $used $cell_area $core_area $target_utilization $target_util_band]

set die_aspect [expr {double([$die dy]) / [$die dx]}]
result aspect [expr {abs($die_aspect - $target_aspect) <= $target_aspect_band}] \
    [format "die %.3f x %.3f um, height over width %.2f, target %.2f +- %.2f" \
        [um [$die dx]] [um [$die dy]] $die_aspect $target_aspect $target_aspect_band]

#------------------------------------------------------------------------------
# Pins and layers
#------------------------------------------------------------------------------

set signal_top [[$tech findLayer $target_signal_top] getRoutingLevel]
set supply_top [[$tech findLayer $target_supply_top] getRoutingLevel]

set off_edge {}
set high_pins {}
set signal_count 0
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    set top    [expr {$supply ? $supply_top : $signal_top}]
    if {!$supply} {
        incr signal_count
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top} {
                lappend high_pins "[$bterm getName] on [$layer getName]"
            }
            if {!$supply && !([$box yMin] == [$die yMin] && [$box yMax] < [$die yMax]
                              && [$box xMin] > [$die xMin] && [$box xMax] < [$die xMax])} {
                lappend off_edge [$bterm getName]
            }
        }
    }
    if {!$supply && [llength [$bterm getBPins]] == 0} {
        lappend off_edge "[$bterm getName] (unplaced)"
    }
}
result pins/edge [expr {$off_edge eq ""}] \
    "[expr {$signal_count - [llength [lsort -unique $off_edge]]}] of $signal_count signal pins on the $target_pin_edge edge[expr {$off_edge eq "" ? "" : ", not: [lrange [lsort -unique $off_edge] 0 9]"}]"
result pins/layers [expr {$high_pins eq ""}] \
    "signal pins up to $target_signal_top, supply pins up to $target_supply_top[expr {$high_pins eq "" ? "" : ", not: [lrange $high_pins 0 9]"}]"

set high_wires {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set top    [expr {$supply ? $supply_top : $signal_top}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top} {
                lappend high_wires "[$net getName] on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != 12} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
                lappend high_wires "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
result layers [expr {$high_wires eq ""}] \
    "signal wiring up to $target_signal_top, supply up to $target_supply_top[expr {$high_wires eq "" ? "" : ", not: [lrange [lsort -unique $high_wires] 0 9]"}]"

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------

# A cell's wells run along the row edges that it shares with the rows
# above and below, so a tap in its own row or either neighbour counts.
set row_of {}
set row_index 0
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    dict set row_of [[$row getBBox] yMin] $row_index
    incr row_index
}
set tap_x [dict create]
foreach tap $taps {
    set box [$tap getBBox]
    dict lappend tap_x [dict get $row_of [$box yMin]] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set worst_reach 0.0
set far {}
foreach inst $cells {
    set box [$inst getBBox]
    if {![dict exists $row_of [$box yMin]]} {
        continue
    }
    set row [dict get $row_of [$box yMin]]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set reach 0.0
    foreach neighbour [list [expr {$row - 1}] [expr {$row + 1}]] {
        set nearest Inf
        foreach candidate [list $row $neighbour] {
            if {[dict exists $tap_x $candidate]} {
                foreach tap [dict get $tap_x $candidate] {
                    set nearest [expr {min($nearest, abs($tap - $x) / double($units))}]
                }
            }
        }
        set reach [expr {max($reach, $nearest)}]
    }
    set worst_reach [expr {max($worst_reach, $reach)}]
    if {$reach > $target_tap_reach} {
        lappend far [$inst getName]
    }
}
result taps [expr {[llength $taps] > 0 && $far eq ""}] \
    [format "%d taps, %d cells, farthest %.1f um from a tap, limit %.0f um%s" \
        [llength $taps] [llength $cells] $worst_reach $target_tap_reach \
        [expr {$far eq "" ? "" : ", beyond: [llength $far] cells such as [lindex $far 0]"}]]

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------

# Spare flops stand off the chains, every input on a tie
set scan_flops  [dict create]
set spare_flops {}
foreach inst $cells {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        dict set scan_flops [$inst getName] 0
    }
}

# From a net, the next element of a chain lies behind buffers and
# inverters alone: a scan flop's SI or a scan_out port
proc next_in_chain {net} {
    global scan_flop_pattern
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {$nets ne ""} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp $scan_flop_pattern $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend chain_faults "no port scan_in\[$chain\]"
        continue
    }
    set net    [$bterm getNet]
    set length 0
    set end    ""
    while {$end eq ""} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            set end "fault"
            lappend chain_faults "chain $chain branches or stops after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set end $item
            if {$item ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at $item"
            }
            break
        }
        set name [$item getName]
        if {![dict exists $scan_flops $name]} {
            lappend chain_faults "chain $chain meets the spare flop $name"
            break
        }
        if {[dict get $scan_flops $name]} {
            lappend chain_faults "chain $chain meets $name a second time"
            break
        }
        dict set scan_flops $name 1
        incr length
        set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
}
set unchained [llength [lmap {name used} $scan_flops {expr {$used ? [continue] : $name}}]]
if {$unchained > 0} {
    lappend chain_faults "$unchained scan flops on no chain"
}
set longest [expr {$lengths eq "" ? 0 : [tcl::mathfunc::max {*}$lengths]}]
result chains/ports [expr {$chain_faults eq ""}] \
    "[dict size $scan_flops] scan flops in [llength $lengths] chains from scan_in to scan_out[expr {$chain_faults eq "" ? "" : ", faults: [lrange $chain_faults 0 4]"}]"
result chains/length [expr {$lengths ne "" && $longest <= $target_chain_max}] \
    "longest chain $longest flops, limit $target_chain_max"

set spare_faults {}
foreach inst $spare_flops {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result chains/spares [expr {$spare_faults eq ""}] \
    "[llength $spare_flops] spare flops off the chains with every input tied low[expr {$spare_faults eq "" ? "" : ", not tied: [lrange $spare_faults 0 4]"}]"

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed on $def_file"
    exit 1
}
puts "check_floorplan: all checks pass on $def_file"
