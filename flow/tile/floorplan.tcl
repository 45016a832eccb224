#------------------------------------------------------------------------------
# floorplan.tcl  Tile outline, rows, tracks, taps and pins
#------------------------------------------------------------------------------

set stage_input  netlist
set stage_output floorplan
source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

# Flops count at the area of their scan twins, which replace them next
set db [ord::get_db]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $scan_flop_plain [$master getName] -> drive vt]} {
        set master [$db findMaster [format $scan_flop_twin $drive $vt]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}

set tap_master  [$db findMaster $tap_cell]
set row_height  [expr {[$tap_master getHeight] / double($units)}]

initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

#------------------------------------------------------------------------------
# Tracks
#------------------------------------------------------------------------------

# M2 carries a fixed set of tracks in each row, clear of the rails
foreach name $track_layers {
    set layer  [$tech findLayer $name]
    set pitch  [expr {[$layer getPitch] / double($units)}]
    set offset [expr {[$layer getWidth] / 2.0 / $units}]
    if {$name eq "M2"} {
        set first [expr {$offset + $pitch}]
        for {set index 0} {$index < $m2_tracks_per_row} {incr index} {
            make_tracks M2 -x_offset $offset -x_pitch $pitch \
                -y_offset [expr {$first + $index * $pitch}] -y_pitch $row_height
        }
    } else {
        make_tracks $name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
    }
}

set_routing_layers -signal $signal_layers -clock $clock_layers

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

set pin_track  [$tech findLayer $pin_layer]
set pin_pitch  [expr {[$pin_track getPitch] / double($units)}]
set pin_offset [expr {[$pin_track getWidth] / 2.0 / $units}]
set pin_width  [expr {[$pin_track getWidth] / double($units)}]

# Tracks under the M5 straps of the grid are closed to pins. A strap's
# offset places its centre line, and the pair spans two widths and a space.
proc pin_track_free {x} {
    global m5_strap_offset m5_strap_pitch m5_strap_width m5_strap_spacing pin_width core_margin_x
    set pair  [expr {2 * $m5_strap_width + $m5_strap_spacing}]
    set local [expr {fmod($x - $core_margin_x - $m5_strap_offset + $m5_strap_width / 2.0 + $m5_strap_pitch, $m5_strap_pitch)}]
    set clear [expr {$pin_width / 2.0 + $m5_strap_spacing / 2.0}]
    return [expr {$local > $pair + $clear && $local < $m5_strap_pitch - $clear}]
}

proc group_ports {group} {
    set bits {}
    foreach port [get_ports -quiet "${group}*"] {
        set name [get_full_name $port]
        if {[regexp "^${group}(\\\[(\\d+)\\\])?\$" $name -> - index]} {
            lappend bits [list [expr {$index eq "" ? 0 : $index}] $name]
        }
    }
    if {$bits eq ""} {
        error "no port matches the pin group $group"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pins of one side go in group order onto the free tracks of the span,
# spread evenly, with empty slots between groups
proc place_side {groups start end} {
    global pin_layer pin_pitch pin_offset pin_width pin_length pin_group_gap
    set slots {}
    foreach group $groups {
        if {$slots ne ""} {
            lappend slots {*}[lrepeat [expr {int($pin_group_gap / $pin_pitch)}] {}]
        }
        lappend slots {*}[group_ports $group]
    }
    set tracks {}
    for {set x [expr {ceil(($start - $pin_offset) / $pin_pitch) * $pin_pitch + $pin_offset}]} {$x <= $end} {set x [expr {$x + $pin_pitch}]} {
        if {[pin_track_free $x]} {
            lappend tracks $x
        }
    }
    if {[llength $tracks] < [llength $slots]} {
        error "[llength $slots] pin slots do not fit [llength $tracks] free tracks from $start to $end um"
    }
    set step [expr {([llength $tracks] - 1) / double([llength $slots] - 1)}]
    for {set index 0} {$index < [llength $slots]} {incr index} {
        set port [lindex $slots $index]
        if {$port eq ""} {
            continue
        }
        set x [lindex $tracks [expr {int(round($index * $step))}]]
        place_pin -pin_name $port -layer $pin_layer \
            -location [list $x [expr {$pin_length / 2.0}]] -pin_size [list $pin_width $pin_length]
    }
}

set middle [expr {$die_width / 2.0}]
set clk_x  [expr {round(($middle - $pin_offset) / $pin_pitch) * $pin_pitch + $pin_offset}]
while {![pin_track_free $clk_x]} {
    set clk_x [expr {$clk_x + $pin_pitch}]
}
place_pin -pin_name clk -layer $pin_layer \
    -location [list $clk_x [expr {$pin_length / 2.0}]] -pin_size [list $pin_width $pin_length]

place_side $pin_groups_west $pin_west_margin [expr {$clk_x - $pin_group_gap}]
place_side $pin_groups_east [expr {$clk_x + $pin_group_gap}] [expr {$die_width - $pin_end_margin}]

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {$unplaced ne ""} {
    error "ports in no pin group: $unplaced"
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set placed_area 0.0
set tap_placed  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master getName] eq $tap_cell} {
        set tap_placed [expr {$tap_placed + $area}]
    }
}
set core_box [$block getCoreArea]
set core_um2 [expr {[$core_box dx] * [$core_box dy] / double($units * $units)}]

puts [format "floorplan: %d cells, %d flops, cell area %.1f um2 with scan twins, taps %.1f um2" \
    [llength [$block getInsts]] $flop_count $cell_area $tap_placed]
puts [format "floorplan: die %.3f x %.3f um (fixed), core %.3f x %.3f um, aspect %.2f" \
    $die_width $die_height \
    [expr {[$core_box dx] / double($units)}] [expr {[$core_box dy] / double($units)}] \
    [expr {$die_height / $die_width}]]
puts [format "floorplan: utilization %.1f%% now, %.1f%% once the flops are swapped, %.1f%% expected once placed (target 58%%)" \
    [expr {100.0 * $placed_area / $core_um2}] [expr {100.0 * ($cell_area + $tap_placed) / $core_um2}] \
    [expr {100.0 * ($cell_area * (1 + $place_growth) + $tap_placed) / $core_um2}]]

source [file join [file dirname [info script]] save.tcl]
