#------------------------------------------------------------------------------
# settings.tcl  Top-level layout settings by stage
#------------------------------------------------------------------------------

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The router's own settings for a stage stand in a hook file named by
# TOP_LAYOUT_HOOKS, which defines top_layout_hook
proc stage_hook {stage} {
    set hooks [setting_from_env TOP_LAYOUT_HOOKS ""]
    if {$hooks ne ""} {
        source $hooks
        top_layout_hook $stage
    }
}

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

set platform_dir        $::env(FLOW_HOME)/platforms/asap7
set lib_dir             $platform_dir/lib/NLDM
set build_dir           [setting_from_env TOP_BUILD_DIR     build/mersin_srt]
set top_netlist         [setting_from_env TOP_NETLIST       build/synth/mersin_srt/synth.v]
set top_sdc             [setting_from_env TOP_SDC           constraints/mersin_srt_func.sdc]
set tile_lef            [setting_from_env TILE_LEF          build/srt_tile/views/srt_tile.lef]
set tile_lib_slow       [setting_from_env TILE_LIB_SLOW     build/srt_tile/views/srt_tile_slow.lib]
set tile_lib_fast       [setting_from_env TILE_LIB_FAST     build/srt_tile/views/srt_tile_fast.lib]
set tile_lib_typical    [setting_from_env TILE_LIB_TYPICAL  build/srt_tile/views/srt_tile_typical.lib]

set tech_lef            $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs           [list \
                            $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                            $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                            $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ram_lef             $platform_dir/lef/fakeram7_256x256.lef
# A copy of the kit's view that names the macro a macro (make's RAM_LIB)
set ram_lib             [setting_from_env RAM_LIB build/lib/fakeram7_256x256.lib]
set ram_master          fakeram7_256x256
set tile_master         srt_tile

set vt_flavors          {RVT LVT SLVT}
set lib_groups          {AO INVBUF OA SEQ SIMPLE}

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# The outline of release 1.0 is a fixed input, shared by both speed grades.
# The spine, lanes and tile rows below were fitted to it from the data flow,
# and the floorplan stops if they outgrow it.
set die_width           303.534
set die_height          406.35

# Tile rows, tiles 0 to 3 north (R0) and 4 to 7 south (MX), west to east
set tile_pattern        {^u_tile_([0-7])$}
set tiles_per_row       4
set channel_width       12.0
set edge_strip          12.0
set east_end            4.0
# Edge of the router's gcells, which start at the die's origin (um)
set router_gcell        0.57
set core_margin_sites   20
set core_margin_rows    2

# Spine of two interface strips around the macro row
set strip_height        26.0
set lane_column         20.0
set west_end            40.0
set lane_count          3

# Bank and lane of each run buffer macro, read from its instance name
set ram_bank_regexp     {bank\D{0,3}([01])}
set ram_lane_regexp     {lane\D{0,3}([0-2])}

# Rows stop short of macros and tiles by this much
set macro_row_halo      1.08
# Above and below the macro row the rows stop further off, which leaves free
# tracks along the macros' edges for the data leaving the lane columns
set macro_row_halo_y    2.16
# Placement keep-out under each macro corner at a lane column's south mouth,
# reaching this far outside the column and this far into it
set mouth_keepout_x     4.0
set mouth_keepout_inner 2.16
set mouth_keepout_y     4.32
set tile_row_halo       0.54
set tap_distance        25.0
set tap_cell            TAPCELL_ASAP7_75t_R

# Pin layers and the share of the north and south edges that the bus takes
set pin_layers_hor      {M4 M6}
set pin_layers_ver      M5
set bus_pin_span        0.8

# Placement guides, sized to their cells
set guide_depth         14.0
set guide_levels        2
set guide_density       0.35
set guide_min_rows      4

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

set core_power          VDD
set tile_power          VDD_SORT
set ground_net          VSS
set supply_volts        0.70

# Rails and low straps of the standard cell rows
set rail_width          0.018
set m5_width            0.12
set m5_pitch            2.16
set m6_width            0.288
set m6_pitch            4.32

# Straps over the run buffer macros (pins on M4)
set ram_m5_width        0.216
set ram_m5_pitch        4.0

# M7 straps in the spine, channels and edge strips, and over each tile
set m7_width            0.544
set m7_pitch            8.0
set tile_m7_pitch       8.0

# Mesh
set m8_width            1.6
set m8_pitch            6.0
set m9_width            1.6
set m9_pitch            6.0

# Core straps stop this far from a tile, clear of its pins on the edge
set tile_grid_halo      0.4
# M5 straps stop short of the spine-facing west corner of these tiles, from
# this far west to this far east of the corner, and from this far into the
# spine to this far into the tile band (um)
set corner_clear_tiles  {0 4}
set corner_clear_west   8.0
set corner_clear_east   6.0
set corner_clear_depth  16.0
set corner_clear_band   8.0
# Placement keep-out in the tile band beside those corners (um)
set corner_keepout_x    10.0
# 16 um, not 10: with the gated top the west end's drivers packed just above
# a 10 um keep-out, and the front past tile 0's corner ran two tracks over
set corner_keepout_y    16.0
set corner_keepout_gap  1.0

# Via cuts that keep V6 and V8 spacing
set v6_cut_pitch        0.078
set v8_cut_pitch        0.114

# The platform gives M8 and M9 no resistance, so the extraction rules' values are set
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# Bump array, rows centred on the spine
set bump_pitch          50.0
set bump_pad            16.0
set bump_min_spine_rows 3

#------------------------------------------------------------------------------
# Drop estimate before placement
#------------------------------------------------------------------------------

set ram_power_w         0.010
set ir_corner           typical
set ir_budget_pct       2.0

# Random data at full rate toggles every input half the cycles. Wires of the
# trial spread and the clock tree still to come are covered by the margin.
set ir_input_activity   0.5
set ir_logic_margin     1.3

# Tile power is an estimate, 1.5 times the 10.1 mW that the tile netlist reads
# at the typical corner with the same activity and no wires
set tile_power_w        [setting_from_env TILE_POWER_W      0.015]

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# The tiles hold chains 0 to 127 on their own ports. The top's own flops make
# chains 128 to 175 on clk and 176 and 177 on fab_clk.
set scan_chain_max      350
set scan_clock_chains   {clk {128 175} fab_clk {176 177}}
set scan_flop_plain     {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$}
set scan_flop_twin      SDFHx%s_ASAP7_75t_%s
set scan_flop_pattern   {^SDFHx[0-9]_ASAP7_75t_}
set async_flop_pattern  {^DFFASRHQNx[0-9]_ASAP7_75t_}
# First stage of a synchronizer, which no chain may end on
set sync_first_pattern  {_sync\.stage\\?\[0\\?\]}
# A chain's strips run across its box, about this many flop spacings apart
set scan_strip_spacings 2.0
set scan_out_buffer     BUFx2_ASAP7_75t_R
# Gap between a chain's scan_in and scan_out pins on the east edge (um)
set scan_pin_gap        0.192
# The enable and its value in the functional constraints that the layout reads
set scan_enable_port    scan_en
set scan_enable_func    0

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

# Strip heights of the groups, either side of the bus band at a strip's
# middle, clear of the band and of the tile interface guides (um)
set spare_strip_offset  5.0

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set place_density       0.50
set routing_layers      M2-M7
set clock_layers        M4-M7
# Clock gates stay open to repair, which may resize or swap them for one with
# a shorter enable setup, as in the tile
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set tie_high            {TIEHIx1_ASAP7_75t_R H}
set tie_low             {TIELOx1_ASAP7_75t_R L}
set port_buffer         BUFx2_ASAP7_75t_R
set place_setup_margin  0.0
set max_displacement    20

#------------------------------------------------------------------------------
# Clock trees and repair
#------------------------------------------------------------------------------

set cts_buffers         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer     BUFx12_ASAP7_75t_R
set cts_wire_layer      M5
# Skew and register pin slew in ps. The slew aim at the slow corner keeps the
# typical one under the kit's 60 ps at sign-off.
set cts_max_skew        40
set cts_max_slew        60
set cts_ndr             half
# The platform bars every xp cell, the delay cells too. Hold repair at the
# ports and macro inputs needs about a third as many of them as of buffers.
set hold_cells          {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set cts_setup_margin    10
set cts_hold_margin     20

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

set route_threads       4
set route_seed          1
# Capacity held back per layer for pin access and detours. M6 is the one
# level that crosses the macro row, where it carries the lanes' read and write
# data to and from the west end with no pins, so less is held back there. At
# the platform's 0.25 below M6 single gcells stayed one track over where the
# macros' pin walls and the tiles' corners cut them in part. M7 has no pins
# either, and the vertical gcells at the lanes' south mouths and beside the
# west tiles' corners ran one track short, so M7 holds back what M2 to M5 do.
set route_adjustment    {M2-M5 0.15 M6 0.10 M7 0.15}
set route_rounds        150
set route_setup_margin  0
# Percent of each slew and capacitance limit kept in hand by design repair on
# global routes, for the longer wires of detailed routing
set route_slew_margin   15
set route_cap_margin    10
set route_hold_margin   10
# Detailed routing waits for a setup WNS within this share of the period
# of the grade that the layout closes at (ps)
set route_period        [dict get {800 1250.0  900 1111.0} [setting_from_env grade 800]]
set route_wns_gate      0.05
# The ECO resizes the drivers of pins within this share of a slew or
# capacitance limit, read from this many worst pins a corner and limit
set eco_limit_margin    0.05
set eco_report_rows     200
# Hold slack that the ECO restores on the extracted wires (ps)
set eco_hold_margin     10
# Fill of every flavour, since each gap takes the implant of its neighbours
set fill_cells          {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

#------------------------------------------------------------------------------
# One-lane trial
#------------------------------------------------------------------------------

set lane_build_dir      [setting_from_env LANE_BUILD_DIR    build/lane]
set lane_trial_lane     0
set lane_margin_rows    8
set lane_density        0.70
set lane_port_budget    0.4
set lane_cts_buffers    {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Hold margin and the allowance on the macro clock pins, in ps
set lane_hold_margin    10
set lane_hold_allowance 100

# Ports meet registers of the spine, which give a clock-to-output and a short
# wire at the fast corner. The trial's hold cells are then those of its own paths.
set lane_input_min      60
