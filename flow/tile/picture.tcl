#------------------------------------------------------------------------------
# picture.tcl  Layout picture of the routed tile
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls act only inside the viewer, so the view is drawn by a
# viewer that stays off screen. Supply straps are hidden to show the cells
# and signal wires under them.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 400 $::env(PICTURE)
}
gui::show $view false
