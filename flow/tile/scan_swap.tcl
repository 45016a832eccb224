#------------------------------------------------------------------------------
# scan_swap.tcl  Datapath flops to scan flops
#------------------------------------------------------------------------------

set stage_input  floorplan
set stage_output scan
source [file join [file dirname [info script]] load.tcl]

set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN and SDFH both drive QN with the inverse of D, so D and QN keep
# their nets and the function is unchanged while scan_en is low. In shift
# QN is the inverse of SI, which the chains must allow for.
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
    incr swapped
}

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan: $swapped flops swapped to scan flops, $left other flops left"
if {$left > 0} {
    error "flops without a scan twin: [get_full_name [get_cells -filter {ref_name =~ DFF*}]]"
}

source [file join [file dirname [info script]] save.tcl]
