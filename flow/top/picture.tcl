#------------------------------------------------------------------------------
# picture.tcl  Layout picture of a saved top-level DEF
#------------------------------------------------------------------------------

source flow/top/settings.tcl

set def_file   [setting_from_env PICTURE_DEF   $build_dir/2_grid.def]
set image_file [setting_from_env PICTURE_FILE  $build_dir/floorplan.png]
set image_px   [setting_from_env PICTURE_WIDTH 800]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $ram_lef
read_lef $tile_lef
read_def $def_file

# The display controls act only inside the viewer, which runs this off screen
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width $::image_px $::image_file
}
gui::show $view false
