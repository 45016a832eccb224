#------------------------------------------------------------------------------
# mersin_srt.sdc  Core and fabric clock constraints
#------------------------------------------------------------------------------
# Read through a mode file, which sets mode to func, shift or tiles_off. The
# speed grade (800 or 900 MHz) is 800 unless set.
# Times are in ps and capacitances in fF.

#------------------------------------------------------------------------------
# Grade and mode values
#------------------------------------------------------------------------------
# The sign-off configurations set grade as a variable, the layout flow in the
# environment.
if {![info exists grade]} {
    set grade [expr {[info exists ::env(grade)] ? $::env(grade) : 800}]
}

#                                 func        tiles_off       shift
set clk_period    [dict get {800 {func 1250  tiles_off 1250  shift 10000}
                             900 {func 1111  tiles_off 1111  shift 10000}} $grade $mode]
set fab_period    [dict get      {func 1000  tiles_off 1000  shift 10000} $mode]
set fab_setup     [dict get      {func 30    tiles_off 30    shift 38}    $mode]
set input_budget  [dict get      {func 500   tiles_off 500   shift 4000}  $mode]
set output_budget [dict get      {func 625   tiles_off 625   shift 4000}  $mode]
set bus_budget    [dict get      {func 450   tiles_off 450   shift 4000}  $mode]
set scan_enable   [dict get      {func 0     tiles_off 0     shift 1}     $mode]
set isolation     [dict get      {func free  tiles_off 1     shift free}  $mode]

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# No register path joins clk and fab_clk, so the pair needs no exception.
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup $fab_setup [get_clocks fab_clk]
set_clock_uncertainty -hold  8          [get_clocks fab_clk]

#------------------------------------------------------------------------------
# Mode by case analysis
#------------------------------------------------------------------------------
# scan_en selects shift in every scan flop and clock gate, and opens the clamps
# on the tiles' scan outputs.
set_case_analysis $scan_enable [get_ports scan_en]

# The power controller's iso_en register sets the clamps on every tile output.
# Its net to the clamps keeps no name in the netlist, so the case value goes on
# the register's output pin, which is QN (low while the clamps are set) once
# mapped. Functional mode and
# shift leave isolation free, so that the enable's own paths through the
# clamps into the merge leaves and the dealer are timed at the core period.
set isolation_register [get_cells {u_pwr_ctrl.iso_en*}]
if {$isolation ne "free"} {
    foreach isolation_pin [get_pins -of_objects $isolation_register -filter "direction == output"] {
        if {[string match */QN [get_full_name $isolation_pin]]} {
            set_case_analysis [expr {1 - $isolation}] $isolation_pin
        } else {
            set_case_analysis $isolation $isolation_pin
        }
    }
}

#------------------------------------------------------------------------------
# Boundary drivers and loads
#------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

#------------------------------------------------------------------------------
# On-chip variation
#------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The run buffer macro has one Liberty view for every corner, so it takes
# twice the derate of the cells.
set run_buffer_macro [get_lib_cells -quiet */fakeram7_256x256]
if {[llength $run_buffer_macro]} {
    set_timing_derate -early -cell_delay 0.90 $run_buffer_macro
    set_timing_derate -late  -cell_delay 1.10 $run_buffer_macro
}

#------------------------------------------------------------------------------
# Core interface (clk)
#------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Scan chains 0 to 175 shift on clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 176} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs [get_ports [list s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser s_axis_tvalid \
                                 m_axis_tready bist_start scan_en {*}$core_scan_in]]
set core_outputs [get_ports [list s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid \
                                  pmu_sleep_ack bist_done bist_fail stat_* {*}$core_scan_out]]

set core_clock [at_mean_arrival clk]
set_input_delay  {*}$core_clock -max $input_budget  $core_inputs
set_input_delay  {*}$core_clock -min 0              $core_inputs
set_output_delay {*}$core_clock -max $output_budget $core_outputs
set_output_delay {*}$core_clock -min 0              $core_outputs

#------------------------------------------------------------------------------
# Bus interface (fab_clk)
#------------------------------------------------------------------------------
set bus_inputs  [get_ports fab_in_*]
set bus_outputs [get_ports fab_out_*]

set bus_clock [at_mean_arrival fab_clk]
set_input_delay  {*}$bus_clock -max $bus_budget $bus_inputs
set_input_delay  {*}$bus_clock -min 0           $bus_inputs
set_output_delay {*}$bus_clock -max $bus_budget $bus_outputs
set_output_delay {*}$bus_clock -min 0           $bus_outputs

# Scan chains 176 and 177 shift on fab_clk. Their ports are test ports, not
# the neighbour's bus, so they take the unit's own port budgets, counted
# against fab_clk.
set fab_scan_inputs  [get_ports {scan_in[176] scan_in[177]}]
set fab_scan_outputs [get_ports {scan_out[176] scan_out[177]}]
set_input_delay  {*}$bus_clock -max $input_budget  $fab_scan_inputs
set_input_delay  {*}$bus_clock -min 0              $fab_scan_inputs
set_output_delay {*}$bus_clock -max $output_budget $fab_scan_outputs
set_output_delay {*}$bus_clock -min 0              $fab_scan_outputs

#------------------------------------------------------------------------------
# Asynchronous inputs
#------------------------------------------------------------------------------
# rst_n and fab_rst_n reach only the clears of their reset synchronizers, and
# pmu_sleep_req only the first stage of its synchronizer. Each is bounded to one
# functional period of the clock that samples it, in every mode, in place of a
# port budget.
set core_bound [dict get {800 1250  900 1111} $grade]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {rst_n pmu_sleep_req}]
# The synchronizers absorb any arrival, so these inputs have no hold check.
set_false_path -hold -from [get_ports {rst_n pmu_sleep_req}]

# fab_rst_n is bounded to one fab_clk period, as rst_n is to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports fab_rst_n]
# Its reset synchronizer absorbs any arrival, so it has no hold check.
set_false_path -hold -from [get_ports fab_rst_n]
