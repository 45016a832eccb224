#------------------------------------------------------------------------------
# tile_netlist.tcl  Tile netlist with supply pins
#------------------------------------------------------------------------------

source flow/views/load.tcl

# Taps and fill stay out, as in the tile's own netlist
write_verilog -include_pwr_gnd -remove_cells [list $tap_cell {*}$fill_cells] $::env(VIEW_NETLIST)
puts "views: netlist with supply pins in $::env(VIEW_NETLIST)"
