#------------------------------------------------------------------------------
# settings.tcl  Sort tile layout settings by stage
#------------------------------------------------------------------------------

set design            srt_tile
set build_dir         $::env(TILE_BUILD)

#------------------------------------------------------------------------------
# Kit
#------------------------------------------------------------------------------

set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set lib_dir           $platform_dir/lib/NLDM

# Flops and clock gates are RVT; synthesis adds LVT and SLVT logic
set cell_lefs {}
set cell_gds  {}
foreach flavour {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    lappend cell_gds  $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

# Liberty of each corner; a stage names the corners it loads
#                     corner   library tag
foreach {corner tag} {slow     SS
                      typical  TT
                      fast     FF} {
    set ${corner}_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
    foreach flavour {R L SL} {
        lappend ${corner}_libs \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
    }
}
set rc_script         $platform_dir/setRC.tcl
set rc_rules          $platform_dir/rcx_patterns.rules

# Fractional drives stay out for routability; DFFHQx4 has no scan twin
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

set site              asap7sc7p5t
set utilization       0.58

# The outline of release 1.0 is a fixed input, shared by both speed grades.
# It was sized once from the netlist at 58% with 4% growth for placement
# and repair, and a 900 MHz netlist with a little more cell area would
# otherwise widen it by one step past the outline goal. Its width is a
# multiple of 8 sites (9 tracks of M5), and its height of row pairs, so that
# both outer rails are VSS and the mirrored copies have the same edges.
set die_width         49.248
set die_height        123.120
set place_growth      0.04
set core_margin_x     0.216
set core_margin_y     0.27

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# Routing tracks from the pitches of the technology LEF
set track_layers      {M1 M2 M3 M4 M5 M6 M7}
set m2_tracks_per_row 6

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

set pin_layer         M5
set pin_length        0.192
set pin_end_margin    1.0
set pin_group_gap     0.5

# The west pins start clear of the tile's corner, which the top's wires from
# its west end pass on their way into the spine. Packed from 1 um at one pin
# a track, the key pins left a gcell there one track over in global routing.
set pin_west_margin   4.0

# Groups from west to east along the edge; clk is put at the middle
set pin_groups_west   {key_data key_slot key_valid key_close key_ready rst_n}
set pin_groups_east   {run_valid run_ready run_last run_empty run_slot run_key \
                       scan_en scan_in scan_out}

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------

set signal_layers     M2-M5
set clock_layers      M4-M5
set top_supply_layer  M6

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

set power_net         VDD_SORT
set ground_net        VSS
set rail_width        0.018

# Straps are pairs of VDD_SORT and VSS; M6 straps are the block pins. M6
# carries no signals, so its straps are wide. A flat estimate at 17 mW
# (activity 0.2, no clock tree) gave 0.23% of static drop, against the
# tile's share of 0.4%.
set m5_strap_width    0.216
set m5_strap_spacing  0.072
set m5_strap_pitch    3.264
set m5_strap_offset   1.2
set m6_strap_width    0.544
set m6_strap_spacing  0.096
set m6_strap_pitch    3.2
set m6_strap_offset   1.6

# Cuts of the M5 to M6 arrays stand 78 nm apart (46 nm of space), which
# clears the deck's V5 and V6 spacing. The top joins the same straps from
# M7 at this pitch, since its default arrays break V6 spacing.
set m6_cut_pitch      0.078

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

set scan_chains       16
set scan_chain_max    350
set scan_flop_plain   {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$}
set scan_flop_twin    SDFHx%s_ASAP7_75t_%s
set scan_flop_pattern {^SDFHx[0-9]_ASAP7_75t_}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set place_density     0.64
set setup_margin      0.0
set report_paths      10

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

# One group in each cell of a 3 x 6 grid puts every register within 13.1 um
# of a group (15 um asked), and the 18 groups take about 1% of the cell area
set spare_columns     3
set spare_grid_rows   6

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# Clock wires are estimated as M5, where the tree runs, since the platform's
# clock figure (51 ohm/um) is nearly three times M5's own
set clock_wire_layer  M5
set clock_buffers     {BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew    25

# Repair after the tree, in ps. The hold margin covers the few ps that
# flat timing of the whole die reads worse inside a tile, and the few that
# detailed routing and fill take, so that the routed tile keeps 10 ps.
set cts_setup_margin  15
set hold_margin       15

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

# Global routing keeps a quarter of each layer's tracks for the detailed
# router, as the platform does
set route_adjustment  0.25
set route_threads     4
set route_setup_margin 10

# Routed setup came out 10 to 15 ps better than on global routes, so a miss
# of up to 2% of the period there goes on to detailed routing
set route_start_miss  25

set fill_cells        {DECAP* FILLER*}
