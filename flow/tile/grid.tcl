#------------------------------------------------------------------------------
# grid.tcl  Tile supply grid on VDD_SORT and VSS
#------------------------------------------------------------------------------

set stage_input  scan
set stage_output grid
source [file join [file dirname [info script]] load.tcl]

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------

# The cells' own VDD pins join VDD_SORT, the name that the top connects
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

#------------------------------------------------------------------------------
# Rails and straps
#------------------------------------------------------------------------------

define_pdn_grid -name tile -voltage_domains CORE -starts_with POWER -pins $top_supply_layer

add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins

add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6} -cut_pitch $m6_cut_pitch

pdngen

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
    set pins [llength [[$block findNet $net] getBTerms]]
    puts "grid: $net has $pins block pin terminals"
}

source [file join [file dirname [info script]] save.tcl]
