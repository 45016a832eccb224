#------------------------------------------------------------------------------
# mersin_srt.upf  Power domains, supply states and tile clamps
#------------------------------------------------------------------------------

upf_version 2.1

#------------------------------------------------------------------------------
# Power domains
#------------------------------------------------------------------------------
set tiles         {}
set tile_scan_out {}
foreach tile {0 1 2 3 4 5 6 7} {
    lappend tiles         u_tile_$tile
    lappend tile_scan_out u_tile_$tile/scan_out
}

create_power_domain PD_TOP  -include_scope
create_power_domain PD_SORT -elements $tiles

#------------------------------------------------------------------------------
# Supply ports and nets
#------------------------------------------------------------------------------
create_supply_port VDD      -direction in
create_supply_port VDD_SORT -direction in
create_supply_port VSS      -direction in

create_supply_net VDD
create_supply_net VDD_SORT
create_supply_net VSS

connect_supply_net VDD      -ports VDD
connect_supply_net VDD_SORT -ports VDD_SORT
connect_supply_net VSS      -ports VSS

set_domain_supply_net PD_TOP  -primary_power_net VDD      -primary_ground_net VSS
set_domain_supply_net PD_SORT -primary_power_net VDD_SORT -primary_ground_net VSS

#------------------------------------------------------------------------------
# Supply states
#------------------------------------------------------------------------------
# The board switches VDD_SORT off while the unit sleeps. VDD stays on.
add_port_state VDD      -state {ON 0.7}
add_port_state VDD_SORT -state {ON 0.7} -state {OFF off}
add_port_state VSS      -state {GND 0.0}

create_pst mersin_srt_pst -supplies {VDD VDD_SORT VSS}
add_pst_state RUN   -pst mersin_srt_pst -state {ON ON  GND}
add_pst_state SLEEP -pst mersin_srt_pst -state {ON OFF GND}

#------------------------------------------------------------------------------
# Tile clamps
#------------------------------------------------------------------------------
# Every tile output passes an AND gate on VDD in the top (srt_iso_clamp), which
# holds it at 0 while the power controller's iso_en is high.
set_isolation sort_outputs -domain PD_SORT \
    -applies_to outputs \
    -exclude_elements $tile_scan_out \
    -clamp_value 0 \
    -isolation_power_net VDD \
    -isolation_ground_net VSS \
    -isolation_signal u_pwr_ctrl/iso_en \
    -isolation_sense high \
    -location parent

# scan_en also opens the clamps on a tile's scan outputs, so those clamps are
# enabled by each clamp block's own scan_pass, which is low while they hold.
foreach tile {0 1 2 3 4 5 6 7} {
    set_isolation sort_scan_outputs_$tile -domain PD_SORT \
        -elements u_tile_$tile/scan_out \
        -clamp_value 0 \
        -isolation_power_net VDD \
        -isolation_ground_net VSS \
        -isolation_signal u_clamp_$tile/scan_pass \
        -isolation_sense low \
        -location parent
}
