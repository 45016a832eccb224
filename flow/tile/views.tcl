#------------------------------------------------------------------------------
# views.tcl  Tile timing model and abstract for the top
#------------------------------------------------------------------------------

# One corner a session, since a session with several gives every model
# the slow clock-to-output. The views leave out the driving cell, which
# would count into every arc.
set stage_input      final
set stage_output     views_$::env(VIEW_CORNER)
set corners          [list $::env(VIEW_CORNER)]
set clock_tree_built 1
set timing_model     1
source [file join [file dirname [info script]] load.tcl]

read_spef $build_dir/final.spef

#------------------------------------------------------------------------------
# Timing model
#------------------------------------------------------------------------------

set view_dir [file join $build_dir views]
file mkdir $view_dir
set model [file join $view_dir ${design}_[lindex $corners 0].lib]

write_timing_model -library_name ${design}_[lindex $corners 0] -cell_name $design $model
puts "views: [lindex $corners 0] timing model in $model"

#------------------------------------------------------------------------------
# Abstract
#------------------------------------------------------------------------------

# Every layer that the tile uses is closed to the top's wires over the
# die, apart from the pins
if {[lindex $corners 0] eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
    puts "views: abstract in [file join $view_dir $design.lef]"
}
