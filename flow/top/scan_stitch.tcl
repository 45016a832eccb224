#------------------------------------------------------------------------------
# scan_stitch.tcl  The top's scan chains, stitched by placement
#------------------------------------------------------------------------------
# Sourced by place.tcl after global placement. Every scan flop is sorted to
# the clock that reaches its clock pin, each clock's flops are cut into groups
# of equal count by region, one group a chain, and each chain runs out and
# back across its group. The chains go on the ports that scan_clock_chains
# gives each clock.

set db    [ord::get_db]
set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers, inverters and clock
# gates. Nets already traced are remembered.
set clock_of_net [dict create]
proc net_clock {net} {
    global clock_of_net
    set start [$net getName]
    if {[dict exists $clock_of_net $start]} {
        return [dict get $clock_of_net $start]
    }
    set port ""
    for {set depth 0} {$depth < 32 && $port eq ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock net $start reaches [$driver getName] ($master), no buffer or clock gate"
        }
    }
    if {$port eq ""} {
        error "clock net $start reaches no port"
    }
    dict set clock_of_net $start $port
    return $port
}

set flops_of [dict create]
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [net_clock [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_clock_chains $clock]} {
        error "scan flop [$inst getName] is clocked by $clock, which has no chains"
    }
    set box [$inst getBBox]
    dict lappend flops_of $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                             [expr {([$box yMin] + [$box yMax]) / 2}]]
}

#------------------------------------------------------------------------------
# Regions and chain order
#------------------------------------------------------------------------------
# The scan ports stand on the east edge beside the spine. A chain whose ends
# lay far from them would bring two long port nets across the spine, so each
# chain runs out from the side of its region that faces the ports and back
# again, and its length is covered by short hops between neighbours:
# - the strips above and below the macro row, each with the half of the lane
#   columns next to it: bands, out west from the east edge and back, in legs
#   across the band; a leg through the lane columns hops over the macros
#   between them;
# - the west end beside the tile rows and beside the macro row: columns, out
#   north or south from the spine and back.
# Only the chains of the west end have long port nets.

source $build_dir/floorplan.geometry
set die_east    [dbu $die_w]
set spine_south [dbu $y_spine]
set spine_north [dbu $y_north]
set row_south   [dbu $y_rams]
set row_north   [dbu [expr {$y_rams + $ram_h}]]
set row_middle  [expr {($row_south + $row_north) / 2}]
set macro_east_edges [lsort -integer [lmap ram [dict values [find_rams]] {[$ram getBBox] xMax}]]

# Each flop as {inst u v}: u is the distance from the side of its region that
# faces the ports, v its place across the region. Returns the region's name
# and the flop.
proc region_of {flop} {
    lassign $flop inst x y
    set in_row [expr {$y >= $::row_south && $y <= $::row_north}]
    set west   [expr {$x < [lindex $::macro_east_edges 0]}]
    if {$y > $::spine_north || ($in_row && $west && $y >= $::row_middle)} {
        return [list north [list $inst [expr {$y - $::spine_north}] $x]]
    } elseif {$y < $::spine_south || ($in_row && $west)} {
        return [list south [list $inst [expr {$::spine_south - $y}] $x]]
    } elseif {$y < $::row_middle} {
        return [list strip_south [list $inst [expr {$::die_east - $x}] $y]]
    }
    return [list strip_north [list $inst [expr {$::die_east - $x}] $y]]
}

# Cut flops sorted by v into count groups of near equal size
proc cut {flops count} {
    set sorted [lsort -integer -index 2 $flops]
    set groups {}
    set first 0
    for {set group 0} {$group < $count} {incr group} {
        set last [expr {($group + 1) * [llength $sorted] / $count - 1}]
        lappend groups [lrange $sorted $first $last]
        set first [expr {$last + 1}]
    }
    return $groups
}

# An even number of legs across a group, each leg about scan_strip_spacings
# flop spacings wide and taken by u, out and back in turn, so that the chain
# starts and ends on the side of its region that faces the ports
proc legs {flops} {
    global scan_strip_spacings
    set us [lmap flop $flops {lindex $flop 1}]
    set vs [lmap flop $flops {lindex $flop 2}]
    set long  [expr {max(1, [tcl::mathfunc::max {*}$us] - [tcl::mathfunc::min {*}$us])}]
    set cross [expr {max(1, [tcl::mathfunc::max {*}$vs] - [tcl::mathfunc::min {*}$vs])}]
    set spacing [expr {sqrt(double($long) * $cross / [llength $flops])}]
    set count [expr {max(2, 2 * int(round($cross / (2.0 * $scan_strip_spacings * $spacing))))}]
    set count [expr {min($count, 2 * ([llength $flops] / 2))}]
    set count [expr {max($count, 1)}]
    set sorted [lsort -integer -index 2 $flops]
    set order {}
    set first 0
    for {set leg 0} {$leg < $count} {incr leg} {
        set last [expr {($leg + 1) * [llength $sorted] / $count - 1}]
        set part [lrange $sorted $first $last]
        if {$leg % 2 == 0} {
            lappend order {*}[lsort -integer -index 1 $part]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 1 $part]
        }
        set first [expr {$last + 1}]
    }
    return $order
}

# Chains for each region in proportion to its flops, by largest remainder,
# at least one for a region with flops and none over the limit
proc share_chains {sizes count} {
    global scan_chain_max
    set total [tcl::mathop::+ {*}[dict values $sizes]]
    set shares [dict create]
    set given 0
    dict for {region size} $sizes {
        set least [expr {($size + $scan_chain_max - 1) / $scan_chain_max}]
        set share $least
        dict set shares $region $share
        incr given $share
    }
    # Regions whose chains are fullest get the chains left over
    while {$given < $count} {
        set best ""
        set best_load 0.0
        dict for {region size} $sizes {
            set load [expr {double($size) / [dict get $shares $region]}]
            if {$load > $best_load} {
                set best $region
                set best_load $load
            }
        }
        dict incr shares $best
        incr given
    }
    if {$given > $count} {
        error "regions need $given chains, only $count are given"
    }
    return $shares
}

proc port_y {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chains [dict create]
dict for {clock span} $scan_clock_chains {
    lassign $span first last
    set count [expr {$last - $first + 1}]
    set flops [dict get $flops_of $clock]
    if {[llength $flops] > $count * $scan_chain_max} {
        error "[llength $flops] $clock scan flops do not fit $count chains of $scan_chain_max"
    }
    set regions [dict create]
    foreach flop $flops {
        lassign [region_of $flop] region item
        dict lappend regions $region $item
    }
    set sizes [dict create]
    dict for {region items} $regions {
        dict set sizes $region [llength $items]
    }
    puts "scan: $clock flops by region: [join [lmap {region size} $sizes {string cat $region " " $size}] {, }]"
    set shares [share_chains $sizes $count]

    # Chains meet the ports in the order of the heights of their ends
    set groups {}
    dict for {region items} $regions {
        foreach group [cut $items [dict get $shares $region]] {
            set order [legs $group]
            set first_inst [lindex $order 0 0]
            set last_inst  [lindex $order end 0]
            set ends_y [expr {([[$first_inst getBBox] yMin] + [[$last_inst getBBox] yMin]) / 2}]
            lappend groups [list $ends_y [lmap flop $order {lindex $flop 0}]]
        }
    }
    set groups [lsort -integer -index 0 $groups]
    set ports {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend ports [list [port_y "scan_in\[$chain\]"] $chain]
    }
    set ports [lsort -integer -index 0 $ports]
    foreach group $groups port $ports {
        set order [lindex $group 1]
        # No chain ends on a synchronizer's first stage: such a flop changes
        # places with the one before it
        if {[regexp $sync_first_pattern [[lindex $order end] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
        dict set chains [lindex $port 1] [list $clock $order]
    }
    puts "scan: $clock chains by region: [join [lmap {region share} $shares {string cat $region " " $share}] {, }]"
}

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------

set buffer_master [$db findMaster $scan_out_buffer]
set tie_pattern   {^TIE(HI|LO)x}
file mkdir $build_dir/reports
set chain_file    [open $build_dir/reports/scan_chains.txt w]

foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clock flops
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $net
    }
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }

    # The port's tie, or the buffer that synthesis put behind it, gives way
    # to the last flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driven 0
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp $tie_pattern $master]} {
            $iterm disconnect
        } elseif {[regexp {^BUFx} $master]} {
            set input [$driver findITerm A]
            $input disconnect
            $input connect $net
            $driver setLocation {*}[[lindex $flops end] getLocation]
            $driver setPlacementStatus PLACED
            set driven 1
        } else {
            error "scan_out\[$chain\] is driven by [$driver getName], which is no tie or buffer"
        }
    }
    if {!$driven} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[[lindex $flops end] getLocation]
        $buffer setPlacementStatus PLACED
    }

    puts $chain_file "chain $chain clock $clock length [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach flop $flops {
        puts $chain_file "  [$flop getName]"
    }
}
close $chain_file

# Ties left without loads go
set ties_removed 0
foreach inst [$block getInsts] {
    if {![regexp $tie_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr ties_removed
    }
}

dict for {clock span} $scan_clock_chains {
    lassign $span first last
    set lengths {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend lengths [llength [lindex [dict get $chains $chain] 1]]
    }
    puts "scan: $clock [llength [dict get $flops_of $clock]] flops in [llength $lengths] chains of\
          [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
puts "scan: $ties_removed ties without loads removed"
