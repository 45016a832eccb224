#------------------------------------------------------------------------------
# read_design.tcl  Technology, cell views and the top netlist
#------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $ram_lef
read_lef $tile_lef

source flow/top/libraries.tcl

read_verilog $top_netlist
link_design mersin_srt
