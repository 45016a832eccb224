#------------------------------------------------------------------------------
# spares.tcl  Spare cell groups of the top on a grid
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/spare_cells.tcl

read_db $build_dir/3_global.odb
source $build_dir/floorplan.geometry
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Grid
#------------------------------------------------------------------------------

# One set of columns, a third of a lane apart, takes the middle of each lane
# column, the free west end of the spine and the west ends of the tile bands.
# Each zone has its own heights: two in each strip, either side of the bus
# band at its middle, three along the macro row and four in each tile band.
set pitch_x  [expr {$lane_w / 3}]
set column_0 [expr {[lindex [dict get $column_boxes 0] 0] + $lane_column / 2 - 2 * $pitch_x}]
set columns  {}
for {set x $column_0} {$x < $die_w - $core_x} {set x [expr {$x + $pitch_x}]} {
    lappend columns $x
}

set y_macro_bottom [expr {$y_rams - $macro_row_halo_y}]
set y_macro_top    [expr {$y_rams + $ram_h + $macro_row_halo_y}]
set heights {}
foreach middle [list [expr {($y_spine + $y_macro_bottom) / 2}] [expr {($y_north + $y_macro_top) / 2}]] {
    lappend heights [expr {$middle - $spare_strip_offset}] [expr {$middle + $spare_strip_offset}]
}
foreach share {0.167 0.5 0.833} {
    lappend heights [expr {$y_rams + $share * $ram_h}]
}
foreach share {0.125 0.375 0.625 0.875} {
    lappend heights [expr {$y_south + $share * $tile_h}]
    lappend heights [expr {$y_north + $share * $tile_h}]
}

set points {}
foreach y [lsort -real $heights] {
    foreach x $columns {
        lappend points [list $x $y]
    }
}
puts [format "spares: %d columns %.2f um apart from x = %.2f, %d heights" \
    [llength $columns] $pitch_x $column_0 [llength $heights]]

#------------------------------------------------------------------------------
# Groups
#------------------------------------------------------------------------------

# Points on a tile, a macro, a guide, a blockage or the halos around blocks
# are dropped
set groups [insert_spare_grid $points [spare_keepouts $macro_row_halo]]
foreach group $groups {
    puts [format "spares: group %2d at %7.2f %7.2f" {*}$group]
}

write_db  $build_dir/3_spares.odb
write_def $build_dir/3_spares.def
