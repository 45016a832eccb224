#------------------------------------------------------------------------------
# check_top_floorplan.tcl  Placed top against its floorplan targets
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] top settings.tcl]

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------

set target_tiles_per_row   4
set target_channel_max     12.0
set target_edge_strip_max  12.0
set target_lanes           3
set target_column          20.0
set target_column_band     1.0

# Scan chains of the top's own flops, by clock, and their longest
set target_scan_chains     {clk {128 175} fab_clk {176 177}}
set target_chain_max       350
set target_scan_supply     VDD

# Port groups and the die edge each one stands on
set target_pin_sides {
    s_axis_*    west
    m_axis_*    west
    clk         west
    rst_n       west
    fab_in_*    north
    fab_clk     north
    fab_rst_n   north
    fab_out_*   south
    pmu_*       east
    bist_*      east
    stat_*      east
    scan_*      east
}

set limits_file [open signoff/mersin_srt.limits.toml]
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
read_lef $ram_lef
read_lef $tile_lef
read_def $def_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
proc um {value} {
    global units
    return [expr {$value / double($units)}]
}

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

result settings/layers [expr {[lindex [split $routing_layers -] end] eq $target_signal_top
                              && [lindex [split $clock_layers -] end] eq $target_signal_top}] \
    "signals $routing_layers, clocks $clock_layers, limit $target_signal_top"
result settings/strips [expr {$channel_width <= $target_channel_max && $edge_strip <= $target_edge_strip_max}] \
    "channels $channel_width um, edge strips $edge_strip um, limits $target_channel_max and $target_edge_strip_max"

#------------------------------------------------------------------------------
# Tiles by instance name
#------------------------------------------------------------------------------

set tiles [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_tile_([0-9]+)$} [$inst getName] -> number] && [[$inst getMaster] isBlock]} {
        dict set tiles $number $inst
    }
}
result tiles/count [expr {[dict size $tiles] == 2 * $target_tiles_per_row}] \
    "[dict size $tiles] tiles, expected [expr {2 * $target_tiles_per_row}]"

# North row R0 with pins on its south edge, south row MX with pins on its
# north edge, both facing the spine, tiles numbered west to east
set orientation_faults {}
set pin_faults {}
set rows [dict create north {} south {}]
dict for {number tile} $tiles {
    set row      [expr {$number < $target_tiles_per_row ? "north" : "south"}]
    set expected [expr {$row eq "north" ? "R0" : "MX"}]
    if {[$tile getOrient] ne $expected || [$tile getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend orientation_faults "[$tile getName] [$tile getOrient] [$tile getPlacementStatus]"
    }
    set box [$tile getBBox]
    set edge [expr {$row eq "north" ? [$box yMin] : [$box yMax]}]
    foreach iterm [$tile getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {$edge < [$pin_box yMin] - 1 || $edge > [$pin_box yMax] + 1} {
            lappend pin_faults "[$tile getName]/[[$iterm getMTerm] getName]"
        }
    }
    dict lappend rows $row [list $number [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result tiles/orientation [expr {$orientation_faults eq ""}] \
    "north R0, south MX, placed and fixed[expr {$orientation_faults eq "" ? "" : ", not: $orientation_faults"}]"
result tiles/pins [expr {$pin_faults eq ""}] \
    "signal pins on the edge facing the spine[expr {$pin_faults eq "" ? "" : ", not: [llength $pin_faults] such as [lindex $pin_faults 0]"}]"

set order_faults {}
set widest_channel 0.0
set widest_strip 0.0
set spine_low  [$die yMin]
set spine_high [$die yMax]
dict for {row boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    set previous ""
    foreach box $boxes {
        lassign $box number x1 y1 x2 y2
        if {$previous ne ""} {
            lassign $previous last_number last_x1 last_y1 last_x2 last_y2
            if {$x1 <= $last_x1 || $y1 != $last_y1} {
                lappend order_faults "u_tile_$number against u_tile_$last_number"
            }
            set widest_channel [expr {max($widest_channel, [um [expr {$x1 - $last_x2}]])}]
        }
        if {$row eq "north"} {
            set widest_strip [expr {max($widest_strip, [um [expr {[$die yMax] - $y2}]])}]
            set spine_high [expr {min($spine_high, $y1)}]
        } else {
            set widest_strip [expr {max($widest_strip, [um [expr {$y1 - [$die yMin]}]])}]
            set spine_low [expr {max($spine_low, $y2)}]
        }
        set previous $box
    }
}
result tiles/order [expr {$order_faults eq ""}] \
    "each row in one line, tiles west to east by number[expr {$order_faults eq "" ? "" : ", not: $order_faults"}]"
result tiles/channels [expr {$widest_channel <= $target_channel_max}] \
    [format "widest channel %.2f um, limit %.1f" $widest_channel $target_channel_max]
result tiles/edge_strips [expr {$widest_strip <= $target_edge_strip_max}] \
    [format "widest edge strip %.2f um, limit %.1f" $widest_strip $target_edge_strip_max]

#------------------------------------------------------------------------------
# Run buffer lanes
#------------------------------------------------------------------------------

set rams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master} {
        set name [$inst getName]
        if {[regexp $ram_bank_regexp $name -> bank] && [regexp $ram_lane_regexp $name -> lane]} {
            dict set rams $bank,$lane $inst
        }
    }
}
result lanes/count [expr {[dict size $rams] == 2 * $target_lanes}] \
    "[dict size $rams] run buffer macros by bank and lane, expected [expr {2 * $target_lanes}]"

# Bank 0 mirrored with its pins east, bank 1 upright with its pins west, the
# lane column between them, lanes west to east in one row in the spine
set lane_faults {}
set last_x ""
set row_y ""
for {set lane 0} {$lane < $target_lanes} {incr lane} {
    if {![dict exists $rams 0,$lane] || ![dict exists $rams 1,$lane]} {
        lappend lane_faults "lane $lane incomplete"
        continue
    }
    set west [dict get $rams 0,$lane]
    set east [dict get $rams 1,$lane]
    if {[$west getOrient] ne "MY"} {
        lappend lane_faults "[$west getName] [$west getOrient], not MY"
    }
    if {[$east getOrient] ne "R0"} {
        lappend lane_faults "[$east getName] [$east getOrient], not R0"
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set column [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    if {abs($column - $target_column) > $target_column_band} {
        lappend lane_faults [format "lane %d column %.2f um" $lane $column]
    }
    if {[$west_box yMin] != [$east_box yMin]} {
        lappend lane_faults "lane $lane banks not level"
    }
    if {$row_y eq ""} {
        set row_y [$west_box yMin]
    } elseif {[$west_box yMin] != $row_y} {
        lappend lane_faults "lane $lane out of the macro row"
    }
    if {$last_x ne "" && [$west_box xMin] < $last_x} {
        lappend lane_faults "lane $lane west of lane [expr {$lane - 1}]"
    }
    if {[$west_box yMin] < $spine_low || [$west_box yMax] > $spine_high} {
        lappend lane_faults "lane $lane outside the spine"
    }
    set last_x [$east_box xMax]
    foreach macro [list $west $east] side {east west} {
        set box [$macro getBBox]
        set edge [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin_box [$iterm getBBox]
            if {$edge < [$pin_box xMin] - 1 || $edge > [$pin_box xMax] + 1} {
                lappend lane_faults "[$macro getName] pins not on its $side edge"
                break
            }
        }
    }
}
result lanes/placement [expr {$lane_faults eq ""}] \
    "[dict size $rams] macros, bank 0 MY and bank 1 R0 around a $target_column um column[expr {$lane_faults eq "" ? "" : ", not: [lrange $lane_faults 0 5]"}]"

#------------------------------------------------------------------------------
# Ports by interface
#------------------------------------------------------------------------------

proc die_side {box} {
    global die
    if {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    }
    return inside
}

set side_faults {}
set unmatched {}
set signal_ports 0
set bus_x [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $target_pin_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq ""} {
        lappend unmatched $name
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend side_faults "$name unplaced"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set side [die_side $box]
            if {$side ne $expected} {
                lappend side_faults "$name on $side"
            }
            # Streams stand beside the spine
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$expected eq "west" && ($y < $spine_low || $y > $spine_high)} {
                lappend side_faults "$name beside no spine"
            }
            if {[regexp {^fab_(in|out)_(data\[\d+\]|valid)$} $name -> direction bit]} {
                dict set bus_x $bit $direction [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set bus_faults {}
dict for {bit sides} $bus_x {
    if {![dict exists $sides in] || ![dict exists $sides out] || [dict get $sides in] != [dict get $sides out]} {
        lappend bus_faults $bit
    }
}
result pins/sides [expr {$side_faults eq "" && $unmatched eq ""}] \
    "$signal_ports signal ports on the edges of their interfaces[expr {$side_faults eq "" ? "" : ", not: [lrange $side_faults 0 5]"}][expr {$unmatched eq "" ? "" : ", no side for: [lrange $unmatched 0 5]"}]"
result pins/bus [expr {[dict size $bus_x] > 0 && $bus_faults eq ""}] \
    "[dict size $bus_x] bus bits, each fab_out_ pin straight below its fab_in_ pin[expr {$bus_faults eq "" ? "" : ", not: [lrange $bus_faults 0 5]"}]"

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------

set signal_top [[$tech findLayer $target_signal_top] getRoutingLevel]
set supply_top [[$tech findLayer $target_supply_top] getRoutingLevel]

set high_pins {}
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    set top    [expr {$supply ? $supply_top : $signal_top}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Signal nets carry no special wiring, and their routed wires stay at or
# below the limit
set high_wires {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply && [llength [$net getSWires]] > 0} {
        lappend high_wires "[$net getName] has special wiring"
    }
    set wire [$net getWire]
    if {$supply || $wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} {
            lappend high_wires "[$net getName] on [$layer getName]"
            break
        }
    }
}
result layers/pins [expr {$high_pins eq ""}] \
    "signal pins up to $target_signal_top[expr {$high_pins eq "" ? "" : ", not: [lrange $high_pins 0 5]"}]"
result layers/wires [expr {$high_wires eq ""}] \
    "signal wiring up to $target_signal_top[expr {$high_wires eq "" ? "" : ", not: [lrange $high_wires 0 5]"}]"

#------------------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------------------

# No top cell may overlap a tile, whose outline belongs to the tile's own rows
set intruders {}
set placed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr placed_cells
    set box [$inst getBBox]
    dict for {number tile} $tiles {
        set tile_box [$tile getBBox]
        if {[$box xMax] > [$tile_box xMin] && [$box xMin] < [$tile_box xMax]
            && [$box yMax] > [$tile_box yMin] && [$box yMin] < [$tile_box yMax]} {
            lappend intruders "[$inst getName] in u_tile_$number"
        }
    }
}
result keepouts/tiles [expr {$placed_cells > 0 && $intruders eq ""}] \
    "$placed_cells top cells, none inside a tile's outline[expr {$intruders eq "" ? "" : ", not: [llength $intruders] such as [lindex $intruders 0]"}]"

#------------------------------------------------------------------------------
# Scan chains of the top
#------------------------------------------------------------------------------

# Spare flops stand off the chains, every input on a tie
set scan_flops  [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        dict set scan_flops [$inst getName] 0
    }
}

# The next element of a chain lies behind buffers and inverters alone: a scan
# flop's SI or a scan_out port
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

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "none"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return "[$driver getName]"
        }
        if {$net eq "NULL"} {
            return "none"
        }
    }
    return "none"
}

set chain_faults {}
set lengths {}
dict for {clock span} $target_scan_chains {
    lassign $span first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend chain_faults "no net on scan_in\[$chain\]"
            continue
        }
        set net    [$bterm getNet]
        set length 0
        set last_flop ""
        while 1 {
            set next [next_in_chain $net]
            if {[llength $next] != 1} {
                lappend chain_faults "chain $chain branches or stops after $length flops ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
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
            set last_flop $name
            set flop_clock [clock_port [[$item findITerm CLK] getNet]]
            if {$flop_clock ne $clock} {
                lappend chain_faults "chain $chain of $clock holds $name on $flop_clock"
            }
            set supply [[$item findITerm VDD] getNet]
            if {$supply eq "NULL" || [$supply getName] ne $target_scan_supply} {
                lappend chain_faults "chain $chain holds $name off $target_scan_supply"
            }
            set net [[$item findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend chain_faults "chain $chain stops at $name, whose QN is open"
                break
            }
        }
        if {$last_flop ne "" && [regexp $sync_first_pattern $last_flop]} {
            lappend chain_faults "chain $chain ends on the synchronizer stage $last_flop"
        }
        lappend lengths $length
    }
}
set unchained [llength [lmap {name used} $scan_flops {expr {$used ? [continue] : $name}}]]
if {$unchained > 0} {
    lappend chain_faults "$unchained scan flops on no chain"
}
set longest [expr {$lengths eq "" ? 0 : [tcl::mathfunc::max {*}$lengths]}]
result chains/ports [expr {[dict size $scan_flops] > 0 && $chain_faults eq ""}] \
    "[dict size $scan_flops] scan flops in [llength $lengths] chains, each from its scan_in to its scan_out on one clock and $target_scan_supply, none ending on a synchronizer's first stage[expr {$chain_faults eq "" ? "" : ", faults: [llength $chain_faults] such as [lrange $chain_faults 0 3]"}]"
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
    puts "check_top_floorplan: $failures checks failed on $def_file"
    exit 1
}
puts "check_top_floorplan: all checks pass on $def_file"
