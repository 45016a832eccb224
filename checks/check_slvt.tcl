#------------------------------------------------------------------------------
# check_slvt.tcl  SLVT share of the cells of one level
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set level  $::env(SLVT_LEVEL)
set source [input_file SLVT_SOURCE]
set limit  $::env(SLVT_LIMIT_PCT)

read_kit_lefs
if {[info exists ::env(SLVT_LEF)] && $::env(SLVT_LEF) ne ""} {
    read_lef [input_file SLVT_LEF]
}

switch -glob $source {
    *.def   { read_def $source }
    *.v     { read_verilog $source; link_design $level }
    default { fail "$source is neither a DEF nor a Verilog netlist" }
}

#------------------------------------------------------------------------------
# Count by threshold flavour
#------------------------------------------------------------------------------

# Taps, fill and decap are left out, and so are the tiles and the macros.
set counts [dict create R 0 L 0 SL 0]
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        fail "$level: cell [$inst getName] has master $name of no known flavour"
    }
    dict incr counts $flavour
}

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
    fail "$level: no standard cell in $source"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]

puts [format "slvt %-10s %6d cells  RVT %6d  LVT %6d  SLVT %6d  %5.2f %% (at most %s %%)  from %s" \
          $level $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit $source]
puts "slvt $level: $skipped taps, fill, decap, tiles and macros not counted"

if {$share > $limit} {
    fail "$level: SLVT share [format %.2f $share] % is over $limit %"
}
puts "PASS slvt $level"
