#------------------------------------------------------------------------------
# clock_slew.tcl  Clock tree pin slew, one mode and corner
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set level  $::env(SLEW_LEVEL)
set mode   $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set limit  $::env(SLEW_LIMIT_PS)
set sdc    [file join $::env(SLEW_SDC_DIR) ${level}_$mode.sdc]

set netlist [input_file SLEW_NETLIST]
set spef    [input_file SLEW_SPEF]
if {![file readable $sdc]} {
    fail "no constraints for $level in mode $mode ($sdc)"
}

read_kit_lefs
read_kit_libs $corner
if {$level eq "mersin_srt"} {
    read_lef [input_file SLEW_TILE_LEF]
    read_liberty [input_file SLEW_TILE_LIB]
}
read_verilog $netlist
link_design $level
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Pins of the clock nets
#------------------------------------------------------------------------------

# The nets from each clock source to the register clock pins, through
# buffers, clock gates and muxes. Every pin on them is measured, drivers too.
set nets [sta::find_all_clk_nets]
if {![llength $nets]} {
    fail "$level $mode $corner: no clock net found"
}

set over {}
set worst 0.0
set worst_pin ""
set count 0
foreach pin [get_pins -of_objects $nets] {
    incr count
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "$level $mode $corner: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
    }
}

puts [format "clock slew %-10s %-9s %-4s  %6d pins  worst %6.1f ps at %s  (at most %s ps)" \
          $level $mode $corner $count $worst $worst_pin $limit]
foreach pin [lrange $over 0 9] {
    puts "  over: $pin"
}
if {[llength $over]} {
    fail "$level $mode $corner: [llength $over] clock pins over $limit ps"
}
puts "PASS clock slew $level $mode $corner"
