#------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
#------------------------------------------------------------------------------

set db    [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flop_count [llength $flops]
if {$flop_count > $scan_chains * $scan_chain_max} {
    error "$flop_count scan flops do not fit $scan_chains chains of $scan_chain_max"
}

#------------------------------------------------------------------------------
# Chain order
#------------------------------------------------------------------------------

# Each chain takes a vertical strip of the tile, west to east by chain
# number. It climbs the west half of its strip and comes back down the
# east half, so both of its ends lie at the south edge beside the pins.
set by_x   [lsort -integer -index 1 $flops]
set chains {}
set first  0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    set half  [expr {[llength $strip] / 2}]
    set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap flop [concat $up $down] {lindex $flop 0}]
    set first [expr {$last + 1}]
}

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tie_pattern   {^TIE(HI|LO)x}
set chain_file    [open $build_dir/reports/scan_chains.txt w]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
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

    # The port's tie, or the buffer behind it, gives way to the last flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driven 0
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[regexp $tie_pattern [[$driver getMaster] getName]]} {
            $iterm disconnect
        } elseif {[regexp {^BUFx} [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            $input disconnect
            $input connect $net
            set driven 1
        } else {
            error "scan_out\[$chain\] is driven by [$driver getName], which is no tie or buffer"
        }
    }
    if {!$driven} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set last [lindex $flops end]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
    }

    puts $chain_file "chain $chain length [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach flop $flops {
        puts $chain_file "  [$flop getName]"
    }
}
close $chain_file

# Ties left without loads go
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
    }
}

set lengths [lmap flops $chains {llength $flops}]
puts "scan: $flop_count flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
