#------------------------------------------------------------------------------
# spares.tcl  Tile spare cell groups on a grid
#------------------------------------------------------------------------------

set stage_input  global
set stage_output spares
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. spare_cells.tcl]

#------------------------------------------------------------------------------
# Grid
#------------------------------------------------------------------------------

# Points at the centres of a regular grid of cells over the core, so that
# every register lies within half a diagonal of one
set core [$block getCoreArea]
set core_x1 [spare_um [$core xMin]]
set core_y1 [spare_um [$core yMin]]
set core_x2 [spare_um [$core xMax]]
set core_y2 [spare_um [$core yMax]]
set pitch_x [expr {($core_x2 - $core_x1) / $spare_columns}]
set pitch_y [expr {($core_y2 - $core_y1) / $spare_grid_rows}]
set points {}
for {set row 0} {$row < $spare_grid_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend points [list [expr {$core_x1 + ($column + 0.5) * $pitch_x}] \
                             [expr {$core_y1 + ($row + 0.5) * $pitch_y}]]
    }
}
puts [format "spares: grid of %d x %d, pitch %.2f x %.2f um, half diagonal %.2f um" \
    $spare_columns $spare_grid_rows $pitch_x $pitch_y [expr {hypot($pitch_x, $pitch_y) / 2}]]

#------------------------------------------------------------------------------
# Groups
#------------------------------------------------------------------------------

set groups [insert_spare_grid $points [spare_keepouts 0.0]]
if {[llength $groups] != [llength $points]} {
    error "spares: [expr {[llength $points] - [llength $groups]}] grid points found no free rows"
}

foreach group $groups {
    puts [format "spares: group %2d at %7.2f %7.2f" {*}$group]
}

source [file join [file dirname [info script]] save.tcl]
