#------------------------------------------------------------------------------
# queries.tcl  Object queries shared by the top-level stages
#------------------------------------------------------------------------------

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Tiles by number, from the instance names
proc find_tiles {} {
    set tiles [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::tile_pattern [$inst getName] -> number]} {
            dict set tiles $number $inst
        }
    }
    if {[dict size $tiles] != 2 * $::tiles_per_row} {
        error "found [dict size $tiles] tiles, expected [expr {2 * $::tiles_per_row}]"
    }
    return $tiles
}

# Run buffer macros by bank and lane, from the master and the instance names
proc find_rams {} {
    set rams [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::ram_master} {
            continue
        }
        set name [$inst getName]
        if {![regexp $::ram_bank_regexp $name -> bank] || ![regexp $::ram_lane_regexp $name -> lane]} {
            error "no bank or lane in macro name $name"
        }
        dict set rams $bank,$lane $inst
    }
    if {[dict size $rams] != 2 * $::lane_count} {
        error "found [dict size $rams] run buffer macros, expected [expr {2 * $::lane_count}]"
    }
    return $rams
}

proc db_insts {sta_insts} {
    set result {}
    foreach inst $sta_insts {
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst ne "NULL" && ![[$db_inst getMaster] isBlock]} {
            lappend result $db_inst
        }
    }
    return $result
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$mterm getIoType] eq $direction && [$mterm getName] ne "clk"} {
            lappend pins [get_pins [$inst getName]/[$mterm getName]]
        }
    }
    return $pins
}

# Cells of one lane, the cones into the macro inputs back to registers and
# from the macro outputs forward to registers
proc lane_cells {macros} {
    set pins_in {}
    set pins_out {}
    foreach macro $macros {
        lappend pins_in  {*}[signal_pins $macro INPUT]
        lappend pins_out {*}[signal_pins $macro OUTPUT]
    }
    set cells [db_insts [get_fanin -to $pins_in -only_cells]]
    lappend cells {*}[db_insts [get_fanout -from $pins_out -only_cells]]
    return [lsort -unique $cells]
}

proc iterm_x {iterm} {
    set box [$iterm getBBox]
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Signal pins of a tile west or east of its clock pin, leaving out scan
# inputs, the scan enable and the reset
proc tile_side_iterms {tile side} {
    set clock_x [iterm_x [$tile findITerm clk]]
    set iterms {}
    foreach iterm [$tile getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$mterm getName]
        if {[string match scan_in* $name] || $name in {scan_en clk rst_n}} {
            continue
        }
        if {([iterm_x $iterm] < $clock_x) == ($side eq "west")} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Cells beside one side of a tile's pins: the key register that drives its
# inputs, and the clamps (the scan outputs' too) and merge leaf behind its
# outputs
proc tile_interface_cells {tile side} {
    set pins_in {}
    set pins_out {}
    foreach iterm [tile_side_iterms $tile $side] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend pins_in $pin
        } else {
            lappend pins_out $pin
        }
    }
    set cells {}
    if {$pins_in ne ""} {
        lappend cells {*}[db_insts [get_fanin -to $pins_in -only_cells -levels $::guide_levels]]
    }
    if {$pins_out ne ""} {
        lappend cells {*}[db_insts [get_fanout -from $pins_out -only_cells -levels $::guide_levels]]
    }
    return [lsort -unique $cells]
}

# Bus registers, the north stage behind fab_in_ and the south stage ahead of fab_out_
proc bus_stage_cells {stage} {
    if {$stage eq "north"} {
        set pins [get_fanout -from [get_ports fab_in_*] -endpoints_only]
    } else {
        set pins [get_fanin -to [get_ports fab_out_*] -startpoints_only]
    }
    return [db_insts [get_cells -quiet -of_objects $pins]]
}

# One placement region of one or more boxes, holding the given cells
proc guide_cells {name boxes cells} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst $cells {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr count
        }
    }
    return $count
}

# The scan enable is constant in every mode, and the router's timer gives the
# nets of a constant no slew, where sign-off times them in full. Design repair
# runs with that case lifted, so that the enable's tree is repaired like any
# other net.
proc repair_design_with_scan_enable {args} {
    set port [get_ports $::scan_enable_port]
    unset_case_analysis $port
    repair_design {*}$args
    set_case_analysis $::scan_enable_func $port
}

# The nets from the tiles' outputs to their clamps keep no other cell: one on
# VDD ahead of a clamp would take the unknown level of a tile that is off.
# Repair after the tree would otherwise put hold cells there.
proc hold_tile_output_nets {} {
    set count 0
    dict for {number tile} [find_tiles] {
        foreach iterm [$tile getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isSpecial]} {
                $net setDoNotTouch 1
                incr count
            }
        }
    }
    puts "tile outputs: $count nets to the clamps held as they are"
}
