#------------------------------------------------------------------------------
# flat_timing.tcl  Timing of the whole die, one mode and corner
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set grade  [expr {[info exists ::env(grade)] ? $::env(grade) : 800}]
set sdc    [file join $::env(FLAT_SDC_DIR) mersin_srt_$mode.sdc]

set top_netlist  [input_file FLAT_TOP_NETLIST]
set tile_netlist [input_file FLAT_TILE_NETLIST]
set top_spef     [input_file FLAT_TOP_SPEF]
set tile_spef    [input_file FLAT_TILE_SPEF]
if {![file readable $sdc]} {
    fail "no constraints for mode $mode ($sdc)"
}

#------------------------------------------------------------------------------
# Design and parasitics
#------------------------------------------------------------------------------

read_kit_lefs
read_kit_libs $corner

# The tile's module is kept, so that its parasitics can be read under each
# instance path.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier mersin_srt

read_spef $top_spef
foreach tile {0 1 2 3 4 5 6 7} {
    read_spef -path u_tile_$tile $tile_spef
}

# With the trees built, the constraints count port budgets from the mean
# clock arrival at the registers, here those of the top and all eight tiles.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Annotation
#------------------------------------------------------------------------------

# Ports without loads and tie cells carry no wire worth extracting. Any other
# driver without parasitics means a SPEF that does not fit its netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set missing {}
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
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "$mode $corner: [llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
}

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

# Spare flops have their clock tied, in both levels, and are the one kind of
# register that may have no clock
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [sta::redirect_string_end]
set spare_pins 0
set other_pins {}
foreach line [split $unclocked "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning* $line]} {
        continue
    }
    if {[regexp {(^|/)spare_g\d+_flop/CLK$} $line]} {
        incr spare_pins
    } else {
        lappend other_pins $line
    }
}
if {$spare_pins > 0} {
    puts "flat: $mode $corner: $spare_pins spare flops with the clock tied, not timed"
}
if {[regexp {(\d+) unclocked} $unclocked -> count] && ($other_pins ne "" || $count != $spare_pins)} {
    fail "$mode $corner: [expr {$count - $spare_pins}] registers have no clock, such as [lrange $other_pins 0 4]"
}

#------------------------------------------------------------------------------
# Slack
#------------------------------------------------------------------------------

proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set hold_wns  [picoseconds [sta::worst_slack_cmd min]]
set hold_tns  [picoseconds [sta::total_negative_slack_cmd min]]

puts [format "flat %s %-9s %-4s  setup %9s ps  tns %11s ps  hold %9s ps  tns %11s ps  clocks %s" \
          $grade $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $clocks]

# Worst paths across the tile boundary, which neither level's sign-off sees whole
set boundary [get_pins -quiet u_tile_*/*]
foreach side {max min} {
    set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts [format "flat %s %-9s %-4s  %-5s across tile ports %9s ps" $grade $mode $corner [dict get {max setup min hold} $side] $slack]
}

# Clock gate enables, the top's and the tiles', which the groups above may
# leave out
set gate_enables [get_pins -quiet -hierarchical -filter "lib_pin_name == ENA"]
set gate_enables [lmap pin $gate_enables {expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}}]
if {$gate_enables ne ""} {
    foreach scope {top tile} pattern {{^(?!u_tile_\d+/)} {^u_tile_\d+/}} {
        set pins [lmap pin $gate_enables {expr {[regexp $pattern [get_full_name $pin]] ? $pin : [continue]}}]
        set paths [expr {$pins eq "" ? {} : [find_timing_paths -to $pins -path_delay max -group_path_count 1]}]
        if {$paths eq ""} {
            puts [format "flat %s %-9s %-4s  gating %-4s none" $grade $mode $corner $scope]
            continue
        }
        set path [lindex $paths 0]
        puts [format "flat %s %-9s %-4s  gating %-4s %9.1f ps at %s (%d enables)" $grade $mode $corner $scope \
                  [get_property $path slack] [get_full_name [get_property $path endpoint]] [llength $pins]]
        report_checks -to [get_full_name [get_property $path endpoint]] -path_delay max -format full_clock_expanded -digits 1
    }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

if {$setup_wns < 0 || $hold_wns < 0} {
    fail "$grade MHz $mode $corner: negative slack"
}
puts "PASS flat timing $grade MHz $mode $corner"
