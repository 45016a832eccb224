#------------------------------------------------------------------------------
# floorplan.tcl  Spine, tile rows, macro lanes and pins
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/read_design.tcl
read_sdc $top_sdc

set block [ord::get_db_block]
set tiles [find_tiles]
set rams  [find_rams]

#------------------------------------------------------------------------------
# Sizes from the views
#------------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_w  [microns [$site getWidth]]
set row_h   [microns [$site getHeight]]

set tile_view [[dict get $tiles 0] getMaster]
set ram_view  [[dict get $rams 0,0] getMaster]
set tile_w    [microns [$tile_view getWidth]]
set tile_h    [microns [$tile_view getHeight]]
set ram_w     [microns [$ram_view getWidth]]
set ram_h     [microns [$ram_view getHeight]]

set lane_w    [expr {2 * $ram_w + $lane_column}]
set lanes_w   [expr {$lane_count * $lane_w}]
set tiles_w   [expr {$tiles_per_row * $tile_w + ($tiles_per_row - 1) * $channel_width}]
set die_w     $die_width
if {max($west_end + $lanes_w, $tiles_w) + $east_end > $die_w + 1e-6} {
    error "the lanes or tile rows do not fit the fixed die width of $die_w um"
}

# Heights from the south edge up. The edge strips round down to whole rows,
# since their width is a limit.
set y_south   [snap_down $edge_strip $row_h]
set y_spine   [snap_up [expr {$y_south + $tile_h}] $row_h]
set y_rams    [snap_up [expr {$y_spine + $strip_height}] $row_h]
set y_north   [snap_up [expr {$y_rams + $ram_h + $strip_height}] $row_h]
set die_h     $die_height
if {$y_north + $tile_h + $edge_strip > $die_h + $row_h - 1e-6} {
    error "the tile rows and spine do not fit the fixed die height of $die_h um"
}
set spine_h   [expr {$y_north - $y_spine}]
# The tile rows stand at the east end, their west edge on a gcell boundary of
# the router, so that no gcell at the west tiles' spine-facing corner is cut
# in part by the tile
set band_free [snap_up [expr {$die_w - $east_end - $tiles_w}] $router_gcell]

#------------------------------------------------------------------------------
# Die and rows
#------------------------------------------------------------------------------

# Pins stand in the margin between core and die, clear of the grid
set core_x [expr {$core_margin_sites * $site_w}]
set core_y [expr {$core_margin_rows * $row_h}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x $core_y [expr {$die_w - $core_x}] [expr {$die_h - $core_y}]]
source $platform_dir/openRoad/make_tracks.tcl

#------------------------------------------------------------------------------
# Tile rows, north R0 and south MX, pins toward the spine
#------------------------------------------------------------------------------

set tile_boxes [dict create]
dict for {number tile} $tiles {
    set column [expr {$number % $tiles_per_row}]
    set x [expr {$band_free + $column * ($tile_w + $channel_width)}]
    if {$number < $tiles_per_row} {
        place_macro -macro_name [$tile getName] -location [list $x $y_north] -orientation R0
    } else {
        place_macro -macro_name [$tile getName] -location [list $x $y_south] -orientation MX
    }
    $tile setPlacementStatus FIRM
    set box [$tile getBBox]
    dict set tile_boxes $number [list [microns [$box xMin]] [microns [$box yMin]] \
                                      [microns [$box xMax]] [microns [$box yMax]]]
}

#------------------------------------------------------------------------------
# Lanes of bank 0 mirrored (pins east) and bank 1 upright (pins west)
#------------------------------------------------------------------------------

set column_boxes [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set x [expr {$west_end + $lane * $lane_w}]
    place_macro -macro_name [[dict get $rams 0,$lane] getName] -location [list $x $y_rams] -orientation MY
    place_macro -macro_name [[dict get $rams 1,$lane] getName] \
        -location [list [expr {$x + $ram_w + $lane_column}] $y_rams] -orientation R0
    set left  [[dict get $rams 0,$lane] getBBox]
    set right [[dict get $rams 1,$lane] getBBox]
    dict set column_boxes $lane [list [microns [$left xMax]] [microns [$left yMin]] \
                                      [microns [$right xMin]] [microns [$right yMax]]]
    foreach bank {0 1} {
        [dict get $rams $bank,$lane] setPlacementStatus FIRM
    }
}

#------------------------------------------------------------------------------
# Rows around blocks, taps, hard blockages over the tiles
#------------------------------------------------------------------------------

# The read muxes of a lane gathered under the south corners of its macros
# beside the column, where every read wire comes down the pin wall, and
# global routing ran one track short there. A keep-out under each such corner
# moves them off it. It is laid before the taps, so that rows end around it.
# It reaches into the mouth too, below the column's own rows, since the gcells
# at the corner lie half under the macro, and the wires of cells packed just
# below them overflowed there.
dict for {lane box} $column_boxes {
    lassign $box left bottom right
    set keepout_bottom [expr {$bottom - $mouth_keepout_y}]
    set column_rows_bottom [snap_down [expr {$bottom - $macro_row_halo_y}] $row_h]
    foreach {x1 x2} [list [expr {$left - $mouth_keepout_x}] $left $right [expr {$right + $mouth_keepout_x}]] {
        create_blockage -region [list $x1 $keepout_bottom $x2 $bottom]
    }
    foreach {x1 x2} [list $left [expr {$left + $mouth_keepout_inner}] [expr {$right - $mouth_keepout_inner}] $right] {
        create_blockage -region [list $x1 $keepout_bottom $x2 $column_rows_bottom]
    }
}

# The west end's logic north and south of the spine sends its wires into the
# spine past the west tiles' spine-facing corners. A keep-out in the band
# beside each such corner moves that logic off it, so that its wires cross
# into the spine over a wider front. It stops short of the rows' end caps
# beside the tile.
foreach number $corner_clear_tiles {
    lassign [dict get $tile_boxes $number] x1 y1 x2 y2
    set right [expr {$x1 - $tile_row_halo - $corner_keepout_gap}]
    set left  [expr {$right - $corner_keepout_x}]
    if {$y1 > $y_spine} {
        create_blockage -region [list $left $y1 $right [expr {$y1 + $corner_keepout_y}]]
    } else {
        create_blockage -region [list $left [expr {$y2 - $corner_keepout_y}] $right $y2]
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo_y

dict for {number box} $tile_boxes {
    lassign $box x1 y1 x2 y2
    create_blockage -region [list [expr {$x1 - $tile_row_halo}] [expr {$y1 - $tile_row_halo}] \
                                  [expr {$x2 + $tile_row_halo}] [expr {$y2 + $tile_row_halo}]]
}

# Channels and edge strips are fed on M7 alone. Soft blockages keep general
# logic out of them, so that only repair buffers (bus and port buffers) are
# legalized there. A partial blockage would also flag the taps under it.
set y_tops [expr {$y_north + $tile_h}]
set thin_boxes [list \
    [list $core_x $core_y [expr {$die_w - $core_x}] [expr {$y_south - $tile_row_halo}]] \
    [list $core_x [expr {$y_tops + $tile_row_halo}] [expr {$die_w - $core_x}] [expr {$die_h - $core_y}]]]
for {set column 1} {$column < $tiles_per_row} {incr column} {
    foreach row {0 1} {
        lassign [dict get $tile_boxes [expr {$row * $tiles_per_row + $column - 1}]] x1 y1 x2 y2
        lassign [dict get $tile_boxes [expr {$row * $tiles_per_row + $column}]] x3
        lappend thin_boxes [list [expr {$x2 + $tile_row_halo}] $y1 [expr {$x3 - $tile_row_halo}] $y2]
    }
}
foreach row {0 1} {
    lassign [dict get $tile_boxes [expr {$row * $tiles_per_row + $tiles_per_row - 1}]] x1 y1 x2 y2
    lappend thin_boxes [list [expr {$x2 + $tile_row_halo}] $y1 [expr {$die_w - $core_x}] $y2]
}
foreach box $thin_boxes {
    create_blockage -region $box -soft
}

#------------------------------------------------------------------------------
# Placement guides
#------------------------------------------------------------------------------

# A region is closed to every cell outside its group, repair and clock buffers
# too, so each guide is sized to its cells and no more. A plain flop counts
# at the size of the scan twin that replaces it after the floorplan.
proc cell_area {cells} {
    set db [ord::get_db]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[regexp $::scan_flop_plain [$master getName] -> drive vt]} {
            set twin [$db findMaster [format $::scan_flop_twin $drive $vt]]
            if {$twin ne "NULL"} {
                set master $twin
            }
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc guide_height {cells width} {
    set height [expr {[cell_area $cells] / ($width * $::guide_density)}]
    return [snap_up [expr {max($height, $::guide_min_rows * $::row_h)}] $::row_h]
}

set y_strip_north [expr {$y_rams + $ram_h + $macro_row_halo_y}]
set y_strip_south [expr {$y_rams - $macro_row_halo_y}]

# Tile interfaces beside the pins, less the cells that two tiles claim. The
# pins west and east of a tile's clock pin each get a guide of their own
# (the key register under the key inputs, the clamps and merge leaf under
# the run outputs), so that no wire to a pin runs along the strip past the
# other side's pins. Each tile's clock gate joins the west guide, which ends
# at the clock pin.
set claims [dict create]
dict for {number tile} $tiles {
    foreach side {west east} {
        foreach inst [tile_interface_cells $tile $side] {
            dict lappend claims $inst [list $number $side]
        }
    }
    foreach iterm [[[$tile findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend claims [$iterm getInst] [list $number west]
        }
    }
}
# A clock gate whose registers all lie in one guide joins that guide, so that
# it sits beside them and its own tree stays short
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $claims $inst]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set owners {}
    foreach iterm [$gated getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $inst} {
            continue
        }
        if {![dict exists $claims $sink]} {
            set owners {}
            break
        }
        lappend owners [dict get $claims $sink]
    }
    set owners [lsort -unique $owners]
    if {[llength $owners] == 1 && [llength [lindex $owners 0]] == 1} {
        dict set claims $inst [lindex $owners 0]
    }
}

set guide_report {}
dict for {number box} $tile_boxes {
    lassign $box x1 y1 x2 y2
    set split [snap_down [iterm_x [[dict get $tiles $number] findITerm clk]] $site_w]
    foreach {side left right} [list west $x1 $split east $split $x2] {
        set cells {}
        dict for {inst owners} $claims {
            if {$owners eq [list [list $number $side]]} {
                lappend cells $inst
            }
        }
        set height [expr {min([guide_height $cells [expr {$right - $left}]], $guide_depth)}]
        if {$number < $tiles_per_row} {
            set top    [snap_down [expr {$y1 - $tile_row_halo}] $row_h]
            set guide  [list $left [expr {$top - $height}] $right $top]
        } else {
            set bottom [snap_up [expr {$y2 + $tile_row_halo}] $row_h]
            set guide  [list $left $bottom $right [expr {$bottom + $height}]]
        }
        set name tile_${side}_$number
        set count [guide_cells $name [list $guide] $cells]
        lappend guide_report [list $name $count [cell_area $cells] $guide]
    }
}

# Bus stages in a band across the middle of each strip. Each register takes
# a stack of vias down from the bus on M7, so the band is kept off the
# macros' edge, where the lanes' data runs along the strip.
foreach stage {north south} {
    set cells [bus_stage_cells $stage]
    set height [guide_height $cells [expr {$die_w - 2 * $core_x}]]
    if {$stage eq "north"} {
        set middle [expr {($y_rams + $ram_h + $y_north) / 2}]
    } else {
        set middle [expr {($y_spine + $y_rams) / 2}]
    }
    set bottom [snap_down [expr {$middle - $height / 2}] $row_h]
    set guide [list $core_x $bottom [expr {$die_w - $core_x}] [expr {$bottom + $height}]]
    set count [guide_cells bus_$stage [list $guide] $cells]
    lappend guide_report [list bus_$stage $count [cell_area $cells] $guide]
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# Bus straight across the die, fab_in_ north and fab_out_ south bit for bit
# Names are sorted, not port handles, so that bit k of both buses lines up
set bus_in  [concat [lsort -dictionary [lmap port [get_ports fab_in_data*] {get_name $port}]] fab_in_valid]
set bus_out [concat [lsort -dictionary [lmap port [get_ports fab_out_data*] {get_name $port}]] fab_out_valid]
set bus_bits  [llength $bus_in]
set bus_start [expr {$die_w * (1 - $bus_pin_span) / 2}]
set bus_step  [expr {$die_w * $bus_pin_span / ($bus_bits - 1)}]
set m7_track  0.064
proc on_m7_track {x} {
    return [expr {0.016 + round(($x - 0.016) / $::m7_track) * $::m7_track}]
}
for {set bit 0} {$bit < $bus_bits} {incr bit} {
    set x [on_m7_track [expr {$bus_start + $bit * $bus_step}]]
    place_pin -pin_name [lindex $bus_in $bit]  -layer M7 -location [list $x $die_h] \
        -pin_size {0.032 0.4} -force_to_die_boundary
    place_pin -pin_name [lindex $bus_out $bit] -layer M7 -location [list $x 0] \
        -pin_size {0.032 0.4} -force_to_die_boundary
}

# Fabric clock and reset between two bus pins at the middle of the north edge
set middle [expr {$bus_bits / 2}]
foreach name {fab_clk fab_rst_n} offset {0.35 0.65} {
    set x [on_m7_track [expr {$bus_start + ($middle + $offset) * $bus_step}]]
    place_pin -pin_name $name -layer M7 -location [list $x $die_h] -pin_size {0.032 0.4} -force_to_die_boundary
}

# Streams on the west edge of the spine, status and test on its east edge
set y_spine_mid [expr {($y_spine + $y_north) / 2}]
set west_in  "left:[expr {$y_spine_mid + 2}]-$y_north"
set west_out "left:$y_spine-[expr {$y_spine_mid - 2}]"
set west_mid "left:[expr {$y_spine_mid - 2}]-[expr {$y_spine_mid + 2}]"
set east     "right:$y_spine-$y_north"
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region $west_in
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region $west_out
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region $west_mid

# The ports of the top's own chains stand in pairs, spread over the east edge
# of the spine, so that each chain can start and end beside its ports. The
# clk chains share the edge evenly; the two fab_clk chains stand at the
# heights of the bus register guides, where their flops lie.
set bus_guide_y [dict create 176 [expr {($y_spine + $y_rams) / 2}] \
                             177 [expr {($y_rams + $ram_h + $y_north) / 2}]]
set clk_chains  [lindex [dict get $scan_clock_chains clk] 1]
set clk_first   [lindex [dict get $scan_clock_chains clk] 0]
set clk_count   [expr {$clk_chains - $clk_first + 1}]
set chain_pitch [expr {$spine_h / $clk_count}]
dict for {clock span} $scan_clock_chains {
    lassign $span first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        if {[dict exists $bus_guide_y $chain]} {
            # Midway between two clk pairs
            set y [expr {$y_spine + round(([dict get $bus_guide_y $chain] - $y_spine) / $chain_pitch) * $chain_pitch}]
        } else {
            set y [expr {$y_spine + ($chain - $clk_first + 0.5) * $chain_pitch}]
        }
        place_pin -pin_name "scan_in\[$chain\]"  -layer M4 -location [list $die_w [expr {$y - $scan_pin_gap / 2}]] \
            -pin_size {0.4 0.024} -force_to_die_boundary
        place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list $die_w [expr {$y + $scan_pin_gap / 2}]] \
            -pin_size {0.4 0.024} -force_to_die_boundary
    }
}
set_io_pin_constraint -pin_names [get_ports {pmu_* bist_* stat_* scan_*}] -region $east
place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -min_distance 2 -min_distance_in_tracks

#------------------------------------------------------------------------------
# Report and save
#------------------------------------------------------------------------------

puts ""
puts "Floorplan sizes (um)               derived          first estimate"
puts [format "  tile                       %6.2f x %6.2f    52 x 130"  $tile_w $tile_h]
puts [format "  macro                      %6.2f x %6.2f"              $ram_w $ram_h]
puts [format "  lane (2 macros, column)    %6.2f            about 86.5" $lane_w]
puts [format "  three lanes                %6.2f            about 260"  $lanes_w]
puts [format "  four tiles, channels       %6.2f            about 244"  $tiles_w]
puts [format "  free west end of bands     %6.2f            about 56"   $band_free]
puts [format "  spine                      %6.2f x %6.2f    300 x 130"  $die_w $spine_h]
puts [format "  interface strips           %6.2f            "           $strip_height]
puts [format "  die                        %6.2f x %6.2f    300 x 430"  $die_w $die_h]
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAP* [$master getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
puts [format "  top cells (netlist)        %8.0f um2 in %.0f um2 of rows, %.1f %%" \
    $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
puts ""
puts "Placement guides                 cells  area um2  box (um)"
foreach guide $guide_report {
    lassign $guide name count area box
    puts [format "  %-28s %6d %9.1f  %.2f %.2f %.2f %.2f" $name $count $area {*}$box]
}
report_design_area

file mkdir $build_dir
set geometry [open $build_dir/floorplan.geometry w]
foreach name {site_w row_h tile_w tile_h ram_w ram_h lane_w lanes_w tiles_w spine_h die_w die_h
              y_south y_spine y_rams y_north band_free core_x core_y} {
    puts $geometry [list set $name [set $name]]
}
puts $geometry [list set tile_boxes $tile_boxes]
puts $geometry [list set column_boxes $column_boxes]
close $geometry

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
