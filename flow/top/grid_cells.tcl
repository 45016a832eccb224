#------------------------------------------------------------------------------
# grid_cells.tcl  Grid of the standard cell rows and the run buffer macros
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Rails, M5 and M6 straps, M7 outside the tiles
#------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -nets [list $core_power $ground_net]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}] \
    -spacing [expr {$m6_pitch / 2 - $m6_width}] -nets [list $core_power $ground_net]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -nets [list $core_power $ground_net]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

#------------------------------------------------------------------------------
# M5 over the macros' M4 pins
#------------------------------------------------------------------------------

define_pdn_grid -macro -cells $ram_master -name ram -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width $ram_m5_width -pitch $ram_m5_pitch -offset [expr {$ram_m5_pitch / 4}] \
    -spacing [expr {$ram_m5_pitch / 2 - $ram_m5_width}] -nets [list $core_power $ground_net]
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
