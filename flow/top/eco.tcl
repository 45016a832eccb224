#------------------------------------------------------------------------------
# eco.tcl  ECO on the routed top: cells of the ECO list resized, nets rerouted
#------------------------------------------------------------------------------
# The list (flow/top/eco_cells.txt, from eco_find.tcl) names cells of the
# routed design with their present master and the master that replaces it.
# Only those cells change and may move; the nets on their pins lose their
# wires and are routed again incrementally.

source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/report_stage.tcl

read_db $build_dir/6_route.odb
source flow/top/libraries.tcl
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_thread_count $route_threads
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# The list
#------------------------------------------------------------------------------

set changes {}
set stream [open $eco_list]
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        error "unread line in $eco_list: $line"
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$eco_list names $name, which the routed design lacks: make the list again from a sign-off run of this route"
    }
    if {[[$inst getMaster] getName] ne $from} {
        error "$eco_list takes $name for $from, but it is [[$inst getMaster] getName]: make the list again"
    }
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
        error "$eco_list: no master $to"
    }
    lappend changes $inst $master
}
close $stream
puts "eco: [expr {[llength $changes] / 2}] cells in $eco_list"

#------------------------------------------------------------------------------
# Resize, legalize, reroute
#------------------------------------------------------------------------------

# With nothing to change, the routed design is the final one as it stands
if {[llength $changes] > 0} {
    remove_fillers
    global_route -start_incremental

    set changed [dict create]
    foreach {inst master} $changes {
        $inst swapMaster $master
        dict set changed [$inst getName] $inst
    }

    # Every other cell is held, so that only the resized cells move
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && ![[$inst getMaster] isBlock]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set before [dict create]
    dict for {name inst} $changed {
        dict set before $name [$inst getLocation]
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    dict for {name inst} $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
        puts "eco: $name [[$inst getMaster] getName], moved from [dict get $before $name] to [$inst getLocation]"
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $build_dir/eco_drc.rpt -or_seed $route_seed -verbose 1
    global_connect
}

# Verilog gives cells and nets one scope, so no name may stand for both
set shared {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend shared [$net getName]
    }
}
if {[llength $shared]} {
    error "[llength $shared] names stand for a cell and a net, such as [lrange $shared 0 4]"
}

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

#------------------------------------------------------------------------------
# Timing on extracted wires
#------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco $build_dir/eco_timing.rpt
report_clock_skew > $build_dir/eco_skew.rpt
