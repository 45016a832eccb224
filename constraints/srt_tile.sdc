#------------------------------------------------------------------------------
# srt_tile.sdc  Sort tile clock and port constraints
#------------------------------------------------------------------------------
# Read through a mode file, which sets mode to func or shift. The speed grade
# (800 or 900 MHz) is 800 unless set.
# Times are in ps and capacitances in fF.

#------------------------------------------------------------------------------
# Grade and mode values
#------------------------------------------------------------------------------
# The sign-off configurations set grade as a variable, the layout flow in the
# environment.
if {![info exists grade]} {
    set grade [expr {[info exists ::env(grade)] ? $::env(grade) : 800}]
}

#                               func        shift
set clk_period  [dict get {800 {func 1250  shift 10000}
                           900 {func 1111  shift 10000}} $grade $mode]
set scan_enable [dict get      {func 0     shift 1}     $mode]

#------------------------------------------------------------------------------
# Clock
#------------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

#------------------------------------------------------------------------------
# Mode by case analysis
#------------------------------------------------------------------------------
# scan_en selects shift in every scan flop and in the cell clock gates.
set_case_analysis $scan_enable [get_ports scan_en]

#------------------------------------------------------------------------------
# Boundary drivers and loads
#------------------------------------------------------------------------------
# Timing views of the tile are written with timing_model set to 1, because a
# driving cell on the clock port would count into every arc of the view.
if {![info exists timing_model] || !$timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

#------------------------------------------------------------------------------
# On-chip variation
#------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

#------------------------------------------------------------------------------
# Key, run and scan ports (clk)
#------------------------------------------------------------------------------
# The top's side of every tile port (key registers, clamps, merge leaf and
# power controller) takes 667 ps in both grades, 60% of the 900 MHz period.
# One tile layout then meets both grades with the same boundary.
source /opt/signoff/sdc.tcl

set outside [dict get {func 667  shift 6000} $mode]
set tile_clock [at_mean_arrival clk]
set_input_delay  {*}$tile_clock -max $outside [all_inputs -no_clocks]
set_input_delay  {*}$tile_clock -min 0        [all_inputs -no_clocks]
set_output_delay {*}$tile_clock -max $outside [all_outputs]
set_output_delay {*}$tile_clock -min 0        [all_outputs]
