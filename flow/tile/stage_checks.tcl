#------------------------------------------------------------------------------
# stage_checks.tcl  Constraint, placement and supply checks of a stage
#------------------------------------------------------------------------------

set check_faults {}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------

# Constraints that match nothing already stopped the stage as they were
# read. check_setup prints nothing on a clean design: unconstrained
# endpoints, unclocked registers, ports without delays, loops and lost
# generated clocks.
tee -variable setup_report -quiet {check_setup -verbose}

# Spare flops have their clock tied, so they are the one kind of unclocked
# register that is expected. A warning whose pins are all spares' is
# dropped; any other stays a fault.
set setup_faults {}
set spare_pins 0
foreach warning [regexp -all -inline -line {^\S.*(?:\n\s+\S.*)*} [string trim $setup_report]] {
    set pins [lrange [split $warning \n] 1 end]
    set spares [llength [lsearch -all -regexp $pins {^\s+spare_}]]
    if {$pins ne "" && $spares == [llength $pins]} {
        incr spare_pins $spares
    } else {
        lappend setup_faults $warning
    }
}
if {$setup_faults ne ""} {
    puts [join $setup_faults \n]
    lappend check_faults "check_setup: [lindex [split [lindex $setup_faults 0] \n] 0]"
}
if {$spare_pins > 0} {
    puts "check: $spare_pins unclocked pins, all of spare flops with the clock tied"
}

tee -variable unconstrained_report -quiet {report_checks -unconstrained -format end -group_path_count 1}
if {[regexp -line {^\S+\s+.*\(unconstrained\)} $unconstrained_report line]} {
    lappend check_faults "unconstrained path: $line"
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set unplaced {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    }
}
if {$unplaced ne ""} {
    lappend check_faults "[llength $unplaced] cells unplaced, first [lindex $unplaced 0]"
}

set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] ||
        [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend check_faults "macro [$inst getName] is outside the die or not fixed"
    }
}

if {[catch {check_placement -verbose -report_file_name $build_dir/reports/$stage_output.placement.rpt} message]} {
    lappend check_faults "check_placement: $message"
}

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------

global_connect
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$floating ne ""} {
    lappend check_faults "[llength $floating] supply pins on no net, first [lindex $floating 0]"
}

foreach net [list $power_net $ground_net] {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0} {
        lappend check_faults "$net has no block pins"
    } elseif {[catch {check_power_grid -net $net -error_file $build_dir/reports/$stage_output.$net.grid.rpt} message]} {
        lappend check_faults "check_power_grid $net: $message"
    }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

foreach fault $check_faults {
    puts "check: FAIL $fault"
}
if {$check_faults ne ""} {
    error "[llength $check_faults] stage checks failed"
}
puts "check: constraints, placement and supplies pass"
