#------------------------------------------------------------------------------
# load.tcl  Libraries, design and constraints of one tile stage
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The slow corner alone, unless the stage names more
if {![info exists corners]} {
    set corners {slow}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [set [lindex $corners 0]_libs] {
        read_liberty $lib
    }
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

# A constraint that matches nothing is only a warning of the timer, so the
# stage stops on such warnings here
tee -variable sdc_messages [list read_sdc $::env(LAYOUT_SDC)]
set sdc_faults [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $sdc_messages]
if {$sdc_faults ne ""} {
    error "constraints match nothing: [join $sdc_faults {; }]"
}
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
