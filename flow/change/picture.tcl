#------------------------------------------------------------------------------
# picture.tcl  Picture of the changed region with the spares used
#------------------------------------------------------------------------------

source flow/top/settings.tcl

set change_dir [setting_from_env CHANGE_DIR    build/eco/mersin_srt]
set image_file [setting_from_env PICTURE_FILE  $change_dir/change.png]
set image_px   [setting_from_env PICTURE_WIDTH 1600]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $ram_lef
read_lef $tile_lef
read_def $change_dir/final.def
set block [ord::get_db_block]

# Region: the reconnected cells with a margin
set names {}
set stream [open $change_dir/changed_cells.txt]
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} {
        lappend names [lindex $line 0]
    }
}
close $stream
set nets {}
set stream [open $change_dir/changed_nets.txt]
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} {
        lappend nets [lindex $line 0]
    }
}
close $stream

set units [$block getDbUnitsPerMicron]
set margin [expr {8 * $units}]
set box {}
foreach name $names {
    set inst [$block findInst $name]
    set bounds [$inst getBBox]
    if {$box eq ""} {
        set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$bounds xMin])}] [expr {min($y1, [$bounds yMin])}] \
                      [expr {max($x2, [$bounds xMax])}] [expr {max($y2, [$bounds yMax])}]]
    }
}
lassign $box x1 y1 x2 y2
set area [list [expr {double($x1 - $margin) / $units}] [expr {double($y1 - $margin) / $units}] \
               [expr {double($x2 + $margin) / $units}] [expr {double($y2 + $margin) / $units}]]
puts "picture: region [format {%.1f %.1f %.1f %.1f} {*}$area] um, [llength $names] cells, [llength $nets] nets"

# Changed nets and cells highlighted over the placement, other wiring hidden
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $::nets {
        select -type Net -name $name -highlight 1
    }
    foreach name $::names {
        select -type Inst -name $name -highlight 4
    }
    save_image -area $::area -width $::image_px $::image_file
}
gui::show $view false
