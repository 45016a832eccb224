#------------------------------------------------------------------------------
# top_layout.tcl  Top parasitics, netlists and abstract
#------------------------------------------------------------------------------

source flow/views/load.tcl

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/mersin_srt.spef
puts "views: parasitics in $view_dir/mersin_srt.spef"

#------------------------------------------------------------------------------
# Supply pins
#------------------------------------------------------------------------------

source flow/views/supply_pins.tcl

#------------------------------------------------------------------------------
# Netlists
#------------------------------------------------------------------------------

# Taps, fill and decaps stay in the DEF and GDS alone, as at the tile
set physical [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical $view_dir/mersin_srt.v
write_verilog -include_pwr_gnd -remove_cells $physical $view_dir/mersin_srt.pg.v

#------------------------------------------------------------------------------
# Abstract
#------------------------------------------------------------------------------

# Every layer is closed over the die apart from the pins, as at the tile
write_abstract_lef -bloat_occupied_layers $view_dir/mersin_srt.lef
puts "views: abstract in $view_dir/mersin_srt.lef"

# Signal pins by side and layer
set die [$block getDieArea]
set sides [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [expr {[$box xMin] <= [$die xMin] ? "west"
                          : [$box xMax] >= [$die xMax] ? "east"
                          : [$box yMin] <= [$die yMin] ? "south"
                          : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
            dict incr sides "$side [[$box getTechLayer] getName]"
        }
    }
}
foreach key [lsort [dict keys $sides]] {
    puts [format "views: pins %-6s %-3s %5d" {*}$key [dict get $sides $key]]
}
if {[lsearch -glob [dict keys $sides] "inside *"] >= 0} {
    error "pins stand inside the die"
}
