#------------------------------------------------------------------------------
# grid.tcl  Supply nets, M1 to M9 grid, tile and macro links
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl

read_db $build_dir/1_scan.odb
source $build_dir/floorplan.geometry

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Supply nets and connections
#------------------------------------------------------------------------------

foreach {name type} [list $core_power POWER $tile_power POWER $ground_net GROUND] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}

# Tiles take VDD_SORT on their power pin, every other cell VDD
add_global_connection -net $tile_power -inst_pattern $tile_pattern -pin_pattern {^VDD(_SORT)?$} -power
add_global_connection -net $core_power -inst_pattern {^(?!u_tile_[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $core_power -ground $ground_net -secondary_power $tile_power

#------------------------------------------------------------------------------
# M8 and M9 mesh, drawn by supply area
#------------------------------------------------------------------------------

# The tile bands east of their free west ends take VDD_SORT on the mesh, and
# the spine, the west ends and the edge strips take VDD. Ground straps run
# unbroken over the die. Power straps are cut where the supply changes.
set x_low   $core_x
set x_high  [expr {$die_w - $core_x}]
set y_low   $core_y
set y_high  [expr {$die_h - $core_y}]
set x_sort  [expr {$band_free - $tile_row_halo}]
set y_tops  [expr {$y_north + $tile_h}]
set gap     2.0

proc draw_strap {net_name layer x1 y1 x2 y2} {
    set net [[ord::get_db_block] findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set layer_db [[ord::get_db_tech] findLayer $layer]
    odb::dbSBox_create $swire $layer_db [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
}

# M8 across the die
set m8_count 0
for {set y [expr {$y_low + $m8_pitch / 4}]} {$y + $m8_width < $y_high} {set y [expr {$y + $m8_pitch / 2}]} {
    set power_strap [expr {$m8_count % 2 == 0}]
    set y2 [expr {$y + $m8_width}]
    incr m8_count
    if {!$power_strap} {
        draw_strap $ground_net M8 $x_low $y $x_high $y2
    } elseif {($y >= $y_spine && $y2 <= $y_north) || $y2 <= $y_south - $gap / 2 || $y >= $y_tops + $gap / 2} {
        draw_strap $core_power M8 $x_low $y $x_high $y2
    } elseif {$y2 <= $y_spine - $gap / 2 || $y >= $y_north + $gap / 2} {
        draw_strap $core_power M8 $x_low $y [expr {$x_sort - $gap / 2}] $y2
        draw_strap $tile_power M8 [expr {$x_sort + $gap / 2}] $y $x_high $y2
    }
}

# M9 over the die, power straps in pieces by band
set m9_power {}
set m9_ground {}
for {set x [expr {$x_low + $m9_pitch / 4}]} {$x + $m9_width < $x_high} {set x [expr {$x + $m9_pitch}]} {
    lappend m9_power $x
    if {$x + $m9_pitch / 2 + $m9_width < $x_high} {
        lappend m9_ground [expr {$x + $m9_pitch / 2}]
    }
}
foreach x $m9_ground {
    draw_strap $ground_net M9 $x $y_low [expr {$x + $m9_width}] $y_high
}

# The east-most power strap stays VDD_SORT over the spine and joins the two bands
set x_join [lindex $m9_power end]
foreach x $m9_power {
    set x2 [expr {$x + $m9_width}]
    if {$x2 <= $x_sort} {
        draw_strap $core_power M9 $x $y_low $x2 $y_high
    } elseif {$x == $x_join} {
        draw_strap $tile_power M9 $x $y_low $x2 $y_high
    } else {
        draw_strap $tile_power M9 $x $y_low $x2 [expr {$y_spine - $gap / 2}]
        draw_strap $core_power M9 $x [expr {$y_spine + $gap / 2}] $x2 [expr {$y_north - $gap / 2}]
        draw_strap $tile_power M9 $x [expr {$y_north + $gap / 2}] $x2 $y_high
    }
}

source flow/top/grid_cells.tcl

#------------------------------------------------------------------------------
# M7 over each tile down to its M6 pins
#------------------------------------------------------------------------------

define_pdn_grid -macro -instances $tile_pattern -name tiles -grid_over_boundary \
    -halo [lrepeat 4 $tile_grid_halo]
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -pitch $tile_m7_pitch -offset [expr {$tile_m7_pitch / 4}] \
    -spacing [expr {$tile_m7_pitch / 2 - $m7_width}] -nets [list $tile_power $ground_net]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch

#------------------------------------------------------------------------------
# Mesh joined to M7 and to itself
#------------------------------------------------------------------------------

define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $v8_cut_pitch

#------------------------------------------------------------------------------
# West tile corners clear of M5
#------------------------------------------------------------------------------

# The west end's wires into the spine turn past the spine-facing corner of
# the west tiles, on both sides of the tile row's edge. The M5 straps there, each with a via stack down to every
# rail, took the tracks that global routing ran short of, so a blockage keeps
# them out of each such corner while the grid is built. The rails there are
# fed from the straps on either side.
set m5_layer [[ord::get_db_tech] findLayer M5]
set cleared  {}
foreach number $corner_clear_tiles {
    lassign [dict get $tile_boxes $number] x1 y1 x2 y2
    set left  [expr {$x1 - $corner_clear_west}]
    set right [expr {$x1 + $corner_clear_east}]
    if {$y1 > $y_spine} {
        set box [list $left [expr {$y1 - $corner_clear_depth}] $right [expr {$y1 + $corner_clear_band}]]
    } else {
        set box [list $left [expr {$y2 - $corner_clear_band}] $right [expr {$y2 + $corner_clear_depth}]]
    }
    lappend cleared [odb::dbObstruction_create $block $m5_layer {*}[lmap value $box {dbu $value}]]
    puts [format "grid: M5 kept out of %.2f %.2f %.2f %.2f beside u_tile_%d" {*}$box $number]
}

# M6 is the only horizontal layer over the macros, and it carries the lanes'
# data to and from the west end across them. Every other pair of M6 straps
# is left out over each macro, where the macro grid's M5 straps still meet
# the pairs that stay.
set m6_layer  [[ord::get_db_tech] findLayer M6]
set m6_first  [expr {$core_y + $m6_pitch / 4}]
set m6_step   [expr {$m6_pitch / 2}]
set m6_clear  [expr {$m6_width / 2 + 0.05}]
foreach ram [dict values [find_rams]] {
    set box [$ram getBBox]
    set x1 [microns [$box xMin]]
    set x2 [microns [$box xMax]]
    set y1 [microns [$box yMin]]
    set y2 [microns [$box yMax]]
    for {set index 0} {$m6_first + $index * $m6_step < $y2} {incr index} {
        set centre [expr {$m6_first + $index * $m6_step}]
        if {$centre < $y1 || $index % 4 < 2} {
            continue
        }
        lappend cleared [odb::dbObstruction_create $block $m6_layer [dbu $x1] [dbu [expr {$centre - $m6_clear}]] \
                             [dbu $x2] [dbu [expr {$centre + $m6_clear}]]]
    }
}

pdngen

foreach obstruction $cleared {
    odb::dbObstruction_destroy $obstruction
}

#------------------------------------------------------------------------------
# Checks and save
#------------------------------------------------------------------------------

foreach net [list $core_power $tile_power $ground_net] {
    check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $build_dir/grid_$net.rpt
}

write_db  $build_dir/2_grid.odb
write_def $build_dir/2_grid.def
