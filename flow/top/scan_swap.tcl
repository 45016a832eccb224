#------------------------------------------------------------------------------
# scan_swap.tcl  The top's flops to scan flops, after the floorplan
#------------------------------------------------------------------------------

source flow/top/settings.tcl

read_db $build_dir/1_floorplan.odb

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN and SDFH both drive QN with the inverse of D, so D and QN keep
# their nets and the function is unchanged while scan_en is low. In shift QN
# is the inverse of SI, which the chains allow for. Location, orientation and
# placement guide go over to the scan flop.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $scan_flop_plain [$master getName] -> drive vt]} {
        continue
    }
    set twin [$db findMaster [format $scan_flop_twin $drive $vt]]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    set group    [$inst getGroup]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $flop setLocation {*}$location
        $flop setOrient $orient
        $flop setPlacementStatus $status
    }
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    incr swapped
}

# Flops with an asynchronous clear have no scan twin in the kit. They are the
# reset synchronizers and stay off the chains.
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        if {![regexp $async_flop_pattern $master]} {
            error "flop [$inst getName] ($master) has no scan twin and no asynchronous clear"
        }
        lappend kept [$inst getName]
    }
}
puts "scan: $swapped flops swapped to scan flops, [llength $kept] flops with an asynchronous clear kept"
foreach name $kept {
    puts "scan:   kept $name"
}

write_db  $build_dir/1_scan.odb
write_def $build_dir/1_scan.def
