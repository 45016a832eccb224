#------------------------------------------------------------------------------
# check_model.tcl  Boundary slack of the top, netlist or timing model
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set side    $::env(MODEL_SIDE)
set mode    $::env(MODEL_MODE)
set corner  $::env(MODEL_CORNER)
set sdc     [input_file MODEL_SDC]
set netlist [input_file MODEL_NETLIST]
set table   $::env(MODEL_TABLE)
file delete $table

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

# The port list of the top, from its netlist
proc top_ports {netlist} {
    set stream [open $netlist]
    set ports {}
    set header 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^module mersin_srt } $line]} {
            set header 1
        } elseif {$header && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        } elseif {$header && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $stream
    if {![llength $ports]} {
        fail "no ports of mersin_srt in $netlist"
    }
    return $ports
}

read_kit_lefs
read_kit_libs $corner

if {$side eq "netlist"} {
    read_lef [input_file MODEL_TILE_LEF]
    read_liberty [input_file MODEL_TILE_LIB]
    read_verilog $netlist
    link_design mersin_srt
    read_spef [input_file MODEL_SPEF]
} elseif {$side eq "model"} {
    # The model stands alone in a harness whose ports carry its pins' names
    read_lef [input_file MODEL_LEF]
    read_liberty [input_file MODEL_LIB]
    set harness [file rootname $table].harness.v
    set stream [open $harness w]
    set ports [top_ports $netlist]
    puts $stream "module mersin_srt_harness ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $stream "  $direction $range $name;"
    }
    puts $stream "  mersin_srt u_model ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $harness
    link_design mersin_srt_harness
} else {
    fail "MODEL_SIDE is $side, not netlist or model"
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# The model's delay arcs are nominal and take the derates as a cell's would,
# while its check arcs already hold them. It has no inner pins, so the top's
# own case analysis stays out of its session, as does current_design. Any
# command that is not known here stops the check.
set stream [open $sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    set command [lindex [split [string trim $line]] 0]
    if {$command eq "" || [string index $command 0] eq "#"} {
        continue
    }
    switch $command {
        create_clock - set_clock_uncertainty - set_propagated_clock - set_input_delay - set_output_delay -
        set_driving_cell - set_load - set_max_delay - set_false_path - set_timing_derate {
            lappend kept $line
        }
        current_design {
            if {$side eq "netlist"} {
                lappend kept $line
            } else {
                incr dropped
            }
        }
        set_case_analysis {
            if {$side eq "netlist" || [string match {*\[get_ports *} $line]} {
                lappend kept $line
            } else {
                incr dropped
            }
        }
        default {
            fail "unknown constraint in $sdc: [string range $line 0 120]"
        }
    }
}
set reduced [file rootname $table].sdc
set stream [open $reduced w]
puts $stream [join $kept "\n"]
close $stream
tee -variable sdc_messages [list read_sdc $reduced]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $sdc_messages message]} {
    fail "$side $mode $corner: $message"
}
puts "model $side $mode $corner: [llength $kept] constraints read, $dropped left to the model"

# Inputs bounded by a delay that leaves out the clock's insertion, which a
# setup arc of the model cannot hold
set bounded {}
foreach line $kept {
    if {[string match set_max_delay* $line] && [string match *-ignore_clock_latency* $line]} {
        foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
            lappend bounded {*}$port
        }
    }
}

#------------------------------------------------------------------------------
# Annotation of the netlist
#------------------------------------------------------------------------------

if {$side eq "netlist"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing 0
    foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            fail "unannotated driver $name is neither a pin nor a port"
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [string match TIE* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
            incr missing
        }
    }
    if {$missing} {
        fail "$mode $corner: $missing loaded drivers have no parasitics"
    }
}

#------------------------------------------------------------------------------
# Slack at every port
#------------------------------------------------------------------------------

# Setup and hold slack for a rise and a fall at the port, in ps, INF where no
# path is timed. Clock ports are left out: their timing shows in the others.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set stream [open $table w]
puts $stream [join {port direction clock setup_rise setup_fall hold_rise hold_fall} "\t"]
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    set paths [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay max]
                                          : [find_timing_paths -to $port -path_delay max]}]
    set clock -
    if {[llength $paths]} {
        set key [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
        set clock {}
        foreach path $paths {
            set object [get_property $path $key]
            lappend clock [expr {$object eq "" ? "unclocked" : [get_full_name $object]}]
        }
        set clock [lsort -unique $clock]
    }
    set row [list [get_full_name $port] $direction [join $clock ,]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
            lappend row INF
        } else {
            lappend row [format %.3f $slack]
            incr timed
        }
    }
    puts $stream [join $row "\t"]
}

foreach port [lsort -unique $bounded] {
    puts $stream "bounded\t$port"
}

# Paths from an input straight to an output, by their ends
foreach path_delay {max min} {
    foreach path [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay $path_delay \
                      -group_path_count 10000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        puts $stream [join [list through [get_full_name [get_property $path startpoint]] \
                                [get_full_name [get_property $path endpoint]] $path_delay \
                                [format %.3f [get_property $path slack]]] "\t"]
        incr timed
    }
}
close $stream

if {$timed == 0} {
    fail "$side $mode $corner: no boundary path is timed"
}
puts "model $side $mode $corner: $timed slacks in $table"
