#------------------------------------------------------------------------------
# load.tcl  Libraries, design and constraints of one tile stage
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}

if {$stage_input eq "netlist"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $::env(TILE_NETLIST)
    link_design $design
} else {
    read_db $build_dir/$stage_input.odb
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

read_sdc $::env(LAYOUT_SDC)
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
