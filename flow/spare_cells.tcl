#------------------------------------------------------------------------------
# spare_cells.tcl  Spare cell groups placed by query
#------------------------------------------------------------------------------

# Every spare carries the prefix spare_, which scan stitching, the chain
# checks and the metal-only change look for. A group stands in two rows:
#                role      master
set spare_rows {
    {
                 flop      SDFHx1
                 xor2      XOR2x1
                 aoi22     AOI22x1
                 oai22     OAI22x1
                 drive     BUFx6f
                 tie_a     TIELOx1
    }
    {
                 inv_a     INVx1
                 inv_b     INVx1
                 buf       BUFx2
                 nand2_a   NAND2x1
                 nand2_b   NAND2x1
                 nor2_a    NOR2x1
                 nor2_b    NOR2x1
                 aoi21     AOI21x1
                 oai21     OAI21x1
                 ao21      AO21x1
                 hold      HB1xp67
                 tie_b     TIELOx1
    }
}
set spare_suffix _ASAP7_75t_R

proc spare_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_master {cell} {
    set master [[ord::get_db] findMaster $cell$::spare_suffix]
    if {$master eq "NULL"} {
        error "spares: no master $cell$::spare_suffix"
    }
    return $master
}

# Width of the wider of a group's two rows (um)
proc spare_group_width {} {
    set widest 0.0
    foreach row $::spare_rows {
        set width 0.0
        foreach {role cell} $row {
            set width [expr {$width + [spare_um [[spare_master $cell] getWidth]]}]
        }
        set widest [expr {max($widest, $width)}]
    }
    return $widest
}

#------------------------------------------------------------------------------
# Free rows
#------------------------------------------------------------------------------

# Boxes that no group may touch: blocks and macros with a halo, placement
# regions, and hard and soft blockages
proc spare_keepouts {halo} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
                                [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
    return $boxes
}

# Fixed standard cells (taps) by the lower edge of their row, which the
# groups step over
proc spare_fixed_cells {} {
    set ::spare_fixed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        dict lappend ::spare_fixed [format %.3f [spare_um [$box yMin]]] \
            [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
    }
}

proc spare_step_over_fixed {x width y} {
    set key [format %.3f $y]
    if {![dict exists $::spare_fixed $key]} {
        return $x
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $::spare_fixed $key] {
            lassign $span x1 x2
            if {$x < $x2 - 1e-6 && $x1 < $x + $width - 1e-6} {
                set x $x2
                set moved 1
            }
        }
    }
    return $x
}

proc boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# The pair of rows whose lower edge lies nearest to y, at most two rows off,
# and which hold the span [x1, x2] whole: the lower edge, the row height and the two rows'
# orientations, or an empty list
proc spare_row_pair {x1 x2 y} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[spare_um [$box xMin]] <= $x1 && [spare_um [$box xMax]] >= $x2} {
            dict set rows [format %.3f [spare_um [$box yMin]]] $row
        }
    }
    set best {}
    dict for {bottom row} $rows {
        set height [spare_um [[$row getSite] getHeight]]
        set above [format %.3f [expr {$bottom + $height}]]
        if {![dict exists $rows $above]} {
            continue
        }
        if {abs($bottom - $y) > 2 * $height} {
            continue
        }
        if {$best eq "" || abs($bottom - $y) < abs([lindex $best 0] - $y)} {
            set best [list $bottom $height [$row getOrient] [[dict get $rows $above] getOrient]]
        }
    }
    return $best
}

#------------------------------------------------------------------------------
# One group
#------------------------------------------------------------------------------

# Places group NUMBER with its lower left corner at (x, y) in um, on the site
# grid, in two rows of the orientations ORIENTS. Inputs go to the group's two
# ties; outputs stay open.
proc insert_spare_group {number x y orients} {
    set block [ord::get_db_block]
    set site_w [spare_um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set prefix [format "spare_g%02d" $number]
    set cells {}
    set row_y $y
    foreach row $::spare_rows orient $orients {
        set cursor [expr {round($x / $site_w) * $site_w}]
        foreach {role cell} $row {
            set master [spare_master $cell]
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            if {$inst eq "NULL"} {
                error "spares: cannot create ${prefix}_$role"
            }
            set width [spare_um [$master getWidth]]
            set cursor [spare_step_over_fixed $cursor $width $row_y]
            $inst setOrient $orient
            $inst setLocation [spare_dbu $cursor] [spare_dbu $row_y]
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + $width}]
            lappend cells $role $inst
        }
        set row_y [expr {$row_y + [spare_um [[spare_master INVx1] getHeight]]}]
    }

    # Tie nets, one for each row's cells
    set ties {}
    foreach tie {tie_a tie_b} {
        set net [odb::dbNet_create $block ${prefix}_${tie}_net]
        [[dict get $cells $tie] findITerm L] connect $net
        lappend ties $net
    }
    set row_index 0
    foreach row $::spare_rows {
        set net [lindex $ties $row_index]
        foreach {role cell} $row {
            if {[string match tie_* $role]} {
                continue
            }
            set inst [dict get $cells $role]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $net
                }
            }
            # Gates keep their size and place; the flop stays free, since a
            # held flop stops the tree builder
            if {$role ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
        incr row_index
    }
    # Repair leaves the tie nets as they are
    foreach tie {tie_a tie_b} net $ties {
        [dict get $cells $tie] setDoNotTouch 1
        $net setDoNotTouch 1
    }
    return [dict values $cells]
}

#------------------------------------------------------------------------------
# Groups on a grid
#------------------------------------------------------------------------------

# Puts a group at each point of POINTS (centres, um) whose box lies whole in
# free rows, clear of KEEPOUTS, and holds it there: the cells of the global
# placement make way at the next legalization. Returns the groups' centres.
proc insert_spare_grid {points keepouts} {
    spare_fixed_cells
    set width  [spare_group_width]
    set placed {}
    set number 0
    set dropped 0
    foreach point $points {
        lassign $point cx cy
        set x1 [expr {$cx - $width / 2}]
        set x2 [expr {$cx + $width / 2}]
        set pair [spare_row_pair $x1 $x2 [expr {$cy - [spare_um [[spare_master INVx1] getHeight]]}]]
        if {$pair eq ""} {
            incr dropped
            continue
        }
        lassign $pair bottom height lower upper
        set box [list $x1 $bottom $x2 [expr {$bottom + 2 * $height}]]
        set clear 1
        foreach keepout $keepouts {
            if {[boxes_overlap $box $keepout]} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            incr dropped
            continue
        }
        insert_spare_group $number $x1 $bottom [list $lower $upper]
        lappend placed [list $number [format %.2f $cx] [format %.2f [expr {$bottom + $height}]]]
        incr number
    }
    puts "spares: $number groups placed, $dropped grid points in no free rows"
    return $placed
}
