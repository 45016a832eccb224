#------------------------------------------------------------------------------
# cts.tcl  Top clock trees, macro clock pins and repair
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/report_stage.tcl
source flow/top/macro_clock.tcl

read_db $build_dir/3_place.odb
source flow/top/libraries.tcl
read_sdc $top_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]
set rams  [find_rams]

#------------------------------------------------------------------------------
# Run buffer clock pins off the tree
#------------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own and clock them
# well ahead of the lane registers. They are taken off the clock net here and
# joined, once the tree stands, beside the leaf of the nearest register that
# launches into them. Those input paths then share the tree down to the last
# level, and hold at the macro pins needs no allowance for skew.
set launchers [dict create]
dict for {key ram} $rams {
    set names {}
    foreach pin [get_fanin -to [signal_pins $ram INPUT] -startpoints_only] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            lappend names [get_name $cell]
        }
    }
    dict set launchers $key [lsort -unique $names]
    [$ram findITerm clk] disconnect
}

#------------------------------------------------------------------------------
# Trees of clk and fab_clk
#------------------------------------------------------------------------------

# The tiles' clock pins carry their internal insertion delay in the tile's
# timing views, and the tree is balanced with it, through the tile clock gates.
# Spaced rules stay on the upper half of the tree, since a spaced net into a
# tile's clock pin overflows the one free track along the tile's edge.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -no_gate_clones -apply_ndr $cts_ndr

#------------------------------------------------------------------------------
# Run buffer clock pins onto the register tree
#------------------------------------------------------------------------------

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_report {}
dict for {key ram} $rams {
    set clock_pin [$ram findITerm clk]
    lassign [pin_centre $clock_pin] x y
    set nearest ""
    set best Inf
    foreach name [dict get $launchers $key] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [set register_clock [$inst findITerm CLK]] eq "NULL"} {
            continue
        }
        lassign [pin_centre $register_clock] xr yr
        set distance [expr {abs($xr - $x) + abs($yr - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $register_clock
        }
    }
    if {$nearest eq ""} {
        error "no launching register found for [$ram getName]"
    }

    # The macro's clock pin loads as much as fifty registers, so it gets a
    # buffer of its own, a copy of that leaf's buffer on the same parent net
    lassign [free_running_leaf $nearest] leaf_buffer parent
    lassign [split $key ,] bank lane
    # Cell and net take different names, since Verilog gives both one scope
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] macro_clock_buffer_${bank}_${lane}]
    set net [odb::dbNet_create $block macro_clock_${bank}_${lane}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation {*}[[$nearest getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend macro_report [list [$ram getName] [$parent getName] [[$nearest getInst] getName] [microns $best]]
}
detailed_placement -max_displacement $max_displacement
foreach line $macro_report {
    puts [format "macro clock: %-36s from %-24s beside %s (%.1f um)" {*}$line]
}

#------------------------------------------------------------------------------
# Constraints on the built tree and repair
#------------------------------------------------------------------------------

# Port delays count from the mean register arrival once the tree exists
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
hold_tile_output_nets
estimate_parasitics -placement

report_clock_skew > $build_dir/cts_skew_before_repair.rpt
report_stage tree $build_dir/cts_before_repair.rpt

repair_design_with_scan_enable
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement -max_displacement $max_displacement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_skew > $build_dir/cts_skew.rpt
report_stage cts $build_dir/cts_timing.rpt

write_db $build_dir/4_cts.odb
