#------------------------------------------------------------------------------
# route.tcl  Changed nets routed alone, every other wire held
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/change/settings.tcl

set change_dir [setting_from_env CHANGE_DIR build/eco/mersin_srt]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $ram_lef
read_lef $tile_lef
read_def $change_dir/edited.def
set block [ord::get_db_block]
set_thread_count $route_threads

set changed [dict create]
set stream [open $change_dir/changed_nets.txt]
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] ne ""} {
        dict set changed [lindex $line 0] 1
    }
}
close $stream

#------------------------------------------------------------------------------
# Held wiring
#------------------------------------------------------------------------------

# The router moves routed neighbours to make way, whatever their wire type.
# In this scratch session every other net is made special, its wires and
# vias copied into special wiring, which the router routes round and never
# moves. Only the changed nets' new wiring leaves this session.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $special $via \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "change route: $held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

#------------------------------------------------------------------------------
# Route
#------------------------------------------------------------------------------

# A net that keeps its wire and only gains pins may keep its upper layers,
# so that the wire stands as it is. Every net routed whole is held to the
# change's layers by the router's own setting for the stage.
set_routing_layers -signal $routing_layers
set whole {}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
        lappend whole $net
    }
}
set change_whole_nets $whole
stage_hook change_route
puts "change route: [llength $whole] nets routed whole on $change_routing_layers"
global_route -verbose
# The layer range is given to global routing alone: the detailed router's
# own top layer would route again every net with wire above it
detailed_route -output_drc $change_dir/route_drc.rpt -or_seed $route_seed -verbose 1

set unrouted {}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {$unrouted ne ""} {
    error "change route: [llength $unrouted] changed nets have no wire, such as [lrange $unrouted 0 4]"
}

write_def $change_dir/routed_scratch.def
