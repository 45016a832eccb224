#------------------------------------------------------------------------------
# check_bus.tcl  Fabric bus stages, supplies and regions
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set def       [input_file BUS_DEF]
set budget    $::env(BUS_MAX_STAGES)
set specified $::env(BUS_STAGES)

read_kit_lefs
read_lef [input_file BUS_TILE_LEF]
read_def $def

set block    [ord::get_db_block]
set outlines [tile_outlines]

#------------------------------------------------------------------------------
# Regions of the die
#------------------------------------------------------------------------------

set north_bottom 1e12
set south_top    -1e12
dict for {number outline} $outlines {
    lassign $outline x0 y0 x1 y1
    if {$number < 4} {
        set north_bottom [expr {min($north_bottom, $y0)}]
        set north_top $y1
    } else {
        set south_top [expr {max($south_top, $y1)}]
        set south_bottom $y0
    }
}
set band_west [lindex [dict get $outlines 0] 0]

proc region_of {inst} {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$y > $::north_top || $y < $::south_bottom} {
        return "edge strip"
    }
    if {$y > $::south_top && $y < $::north_bottom} {
        return spine
    }
    if {$x < $::band_west} {
        return "west end of a band"
    }
    return channel
}

#------------------------------------------------------------------------------
# Cells
#------------------------------------------------------------------------------

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK CLKN}} {
            return $iterm
        }
    }
    return ""
}

# Port at the root of a register's clock, through buffers and clock gates
proc clock_root {inst} {
    set iterm [clock_pin $inst]
    for {set depth 0} {$iterm ne "" && $depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set cell [$driver getInst]
        set iterm ""
        foreach input [$cell getITerms] {
            set name [[$input getMTerm] getName]
            if {[[$input getMTerm] getIoType] eq "INPUT" && ($name in {A CLK} || [is_buffer $cell])} {
                set iterm $input
                break
            }
        }
    }
    return none
}

#------------------------------------------------------------------------------
# Paths from fab_in to fab_out
#------------------------------------------------------------------------------

# Each net carries the largest number of registers passed since fab_in. Scan
# and clock pins are not followed, since they are not the bus.
set stage_of  [dict create]
set cells     [dict create]
set at_output [dict create]
set misses    {}
set queue     {}

foreach port [$block getBTerms] {
    if {[string match fab_in_* [$port getName]]} {
        lappend queue [list [$port getNet] 0]
    }
}
if {[llength $queue] != 257} {
    fail "expected 257 fab_in ports, found [llength $queue]"
}

while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net stage
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {[dict exists $stage_of $name] && [dict get $stage_of $name] >= $stage} {
        continue
    }
    dict set stage_of $name $stage
    if {$stage > 2 * $budget} {
        fail "the bus passes more than [expr {2 * $budget}] registers at net $name, or loops"
    }

    foreach port [$net getBTerms] {
        set port_name [$port getName]
        if {[string match fab_out_* $port_name]} {
            if {![dict exists $at_output $port_name] || [dict get $at_output $port_name] < $stage} {
                dict set at_output $port_name $stage
            }
        }
    }

    foreach sink [$net getITerms] {
        set mterm [$sink getMTerm]
        if {[$mterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend misses "bus net $name enters [$inst getName]"
            continue
        }
        set next $stage
        if {[$master isSequential]} {
            if {[$mterm getName] ni {D}} {
                continue
            }
            set root [clock_root $inst]
            if {$root ne "fab_clk"} {
                lappend misses "register [$inst getName] on the bus is clocked from $root"
            }
            incr next
        }
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
            if {[[$output getMTerm] getIoType] eq "OUTPUT" && [[$output getMTerm] getSigType] eq "SIGNAL"} {
                lappend queue [list [$output getNet] $next]
            }
        }
    }
}

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

set outputs 0
foreach port [$block getBTerms] {
    if {[string match fab_out_* [$port getName]]} {
        incr outputs
        if {![dict exists $at_output [$port getName]]} {
            lappend misses "[$port getName] is not reached from fab_in"
        }
    }
}
if {$outputs != 257} {
    fail "expected 257 fab_out ports, found $outputs"
}
set stages [lsort -integer -unique [dict values $at_output]]
puts "bus: $outputs fab_out ports, register stages from fab_in: $stages (at most $budget, specified $specified)"
if {[llength $stages] && [lindex $stages end] > $budget} {
    lappend misses "the bus takes [lindex $stages end] fab_clk stages, over the budget of $budget"
}
if {$stages ne $specified} {
    lappend misses "the bus takes $stages fab_clk stages, against the $specified specified"
}

#------------------------------------------------------------------------------
# Supply and region of every cell on the paths
#------------------------------------------------------------------------------

set regions [dict create]
set registers 0
dict for {name inst} $cells {
    incr registers [[$inst getMaster] isSequential]
    if {[power_net $inst] ne "VDD"} {
        lappend misses "$name is on [power_net $inst], not VDD"
    }
    set tile [tile_holding $inst $outlines]
    if {$tile >= 0} {
        lappend misses "$name lies inside u_tile_$tile"
        continue
    }
    dict incr regions [region_of $inst]
}
puts "bus: [dict size $cells] cells on the paths, $registers registers, by region: $regions"

foreach miss $misses {
    puts "  $miss"
}
if {[llength $misses]} {
    fail "[llength $misses] faults on the fabric bus"
}
puts "PASS bus: $specified fab_clk stages, every cell on VDD outside the tiles"
