#------------------------------------------------------------------------------
# supply_pins.tcl  Supply pins of the top on its M9 straps
#------------------------------------------------------------------------------

# The routed top has no supply terminals, since its supplies come in from
# bumps over the M9 straps. Each strap on M9 becomes a pin of its net, in the
# session only, so that the views carry VDD, VDD_SORT and VSS as the power
# intent names them.
set pin_layer [[ord::get_db_tech] findLayer M9]
foreach {name type} [list $core_power POWER $tile_power POWER $ground_net GROUND] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no supply net $name"
    }
    if {[llength [$net getBTerms]]} {
        error "$name already has a terminal"
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $pin_layer} {
                continue
            }
            odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    if {$straps == 0} {
        error "$name has no M9 strap"
    }
    $bpin setPlacementStatus FIRM
    puts "views: supply pin $name, $straps M9 straps"
}
