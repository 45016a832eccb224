#------------------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
#------------------------------------------------------------------------------

# Arguments
# A NAME=VALUE word among the sources overrides a parameter of the top, which
# only trial runs outside the build do.
set level   [lindex $argv 0]
set out_dir [lindex $argv 1]
set threads [lindex $argv 2]

set parameters {}
set sources    {}
foreach word [lrange $argv 3 end] {
    if {[string match *=* $word]} {
        lappend parameters -parameter $word
    } else {
        lappend sources $word
    }
}

file mkdir $out_dir
set_thread_count $threads

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------
# RVT comes first, so it sets the units and is the only flavour with flops.
# LVT and SLVT add combinational cells for the late paths.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach flavour {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}

# The top sees each tile through its slow view once the tile's layout has
# written one, and as a black box before that.
set tile_view [expr {[info exists ::env(TILE_VIEW)] ? $::env(TILE_VIEW) : "build/srt_tile/views/srt_tile_slow.lib"}]
set tile_box 0
if {$level eq "mersin_srt"} {
    if {[file exists $tile_view]} {
        lappend libs $tile_view
    } else {
        set tile_box 1
    }
    lappend libs $lib_dir/fakeram7_256x256.lib
}

read_liberty {*}$libs

set lib_list [open $out_dir/libs.txt w]
puts $lib_list [join $libs \n]
close $lib_list

# Cells the layout can't use
# The tiny xp cells are barred by the platform. DFFHQx4 and DFFLQx4 have no
# scan twin, so every flop is a DFFHQN that the layout swaps for an SDFH.
# Instantiated clock gates stay, although ICG is barred for inference.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
if {$tile_box} {
    read_rtl -top $level -blackbox srt_tile {*}$parameters {*}$sources
} else {
    read_rtl -top $level {*}$parameters {*}$sources
}

# Registers pair by name with the RTL for the sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Each clamp stays one AND gate a tile output
if {$level eq "mersin_srt"} {
    set_keep_hierarchy srt_iso_clamp
    set_reset_inputs {rst_n fab_rst_n}
} else {
    set_reset_inputs rst_n
}

link_design

# Clock gates of the RTL
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Clamp cells of the RTL, one kit AND cell a tile output
set clamp_cells [get_cells -hierarchical -quiet u_clamp_*/g_and*u_and]
if {[llength $clamp_cells]} {
    set_dont_touch $clamp_cells
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# gatesyn keeps no margin for what layout loses. At 900 MHz the top's first
# layout lost 108 ps from its synthesis estimate to the clock tree and
# overflowed one gcell edge where repair buffers crowded the macro row, while
# the tile met with its own. The top is therefore built with a late cell
# derate 5% over that of layout.
if {$level eq "mersin_srt"} {
    set_timing_derate -late -cell_delay 1.10
}

#------------------------------------------------------------------------------
# Build
#------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                 > $out_dir/results.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_cell_usage              > $out_dir/cell_usage.txt

#------------------------------------------------------------------------------
# Cell counts
#------------------------------------------------------------------------------
set instances 0
set flops     0
set buffers   0
set inverters 0
set gates     0
set macros    0
array set flavour_count {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    incr instances
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        incr flavour_count($flavour)
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    } elseif {[string match ICG* $master]} {
        incr gates
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    } elseif {[get_property $cell is_macro]} {
        incr macros
    }
}
set kit_cells [expr {$flavour_count(R) + $flavour_count(L) + $flavour_count(SL)}]

set counts [open $out_dir/counts.txt w]
puts $counts [format "%-16s %s" level $level]
puts $counts [format "%-16s %d" instances $instances]
puts $counts [format "%-16s %d" flops $flops]
puts $counts [format "%-16s %d" clock_gates $gates]
puts $counts [format "%-16s %d" buffers $buffers]
puts $counts [format "%-16s %d" inverters $inverters]
puts $counts [format "%-16s %d" macros $macros]
puts $counts [format "%-16s %d" rvt $flavour_count(R)]
puts $counts [format "%-16s %d" lvt $flavour_count(L)]
puts $counts [format "%-16s %d" slvt $flavour_count(SL)]
puts $counts [format "%-16s %.1f" slvt_pct [expr {100.0 * $flavour_count(SL) / max(1, $kit_cells)}]]
close $counts

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------
write_netlist -flat $out_dir/synth.v
