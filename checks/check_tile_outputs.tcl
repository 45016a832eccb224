#------------------------------------------------------------------------------
# check_tile_outputs.tcl  Clamps on every tile output
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set def [input_file CLAMP_DEF]

read_kit_lefs
read_lef [input_file CLAMP_TILE_LEF]
read_kit_libs slow
read_def $def

set block    [ord::get_db_block]
set outlines [tile_outlines]

#------------------------------------------------------------------------------
# Enable logic
#------------------------------------------------------------------------------

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Value of a net for an isolation register value and a scan_en value, from
# the Liberty function of each gate back to the register and the port. Any
# other source, such as another register, a tie cell or a loop, makes the net
# no clamp enable and ends the walk with an error that names it.
proc net_value {net isolation scan depth} {
    if {$net eq "NULL" || $depth > 64} {
        error "an open net or a loop"
    }
    foreach port [$net getBTerms] {
        if {[$port getName] eq "scan_en"} {
            return $scan
        }
        error "the port [$port getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "a net without a driver"
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[[$inst getMaster] isSequential]} {
        if {[regexp {^u_pwr_ctrl\.iso_en} [$inst getName]] && $pin in {Q QN}} {
            return [expr {$pin eq "Q" ? $isolation : !$isolation}]
        }
        error "the register [$inst getName]"
    }
    set function [[lindex [get_lib_pins */[[$inst getMaster] getName]/$pin] 0] function]
    if {$function eq ""} {
        error "[$inst getName]/$pin, which has no function"
    }
    set values [dict create]
    foreach input [signal_inputs $inst] {
        dict set values [[$input getMTerm] getName] [net_value [$input getNet] $isolation $scan [expr {$depth + 1}]]
    }
    regsub -all {\m([A-Za-z_]\w*)\M} $function {[dict get $values \1]} formula
    return [expr [string map {* && + ||} [subst $formula]]]
}

# A clamp passes while iso_en is low. The clamp of a scan output also passes
# while scan_en is high, and holds while the tile is isolated outside shift.
proc enable_fault {net scan_output} {
    foreach isolation {0 1} {
        foreach scan {0 1} {
            if {[catch {net_value $net $isolation $scan 0} value]} {
                return "has an enable that reaches $value"
            }
            set wanted [expr {!$isolation || ($scan_output && $scan)}]
            if {$value != $wanted} {
                return "passes $value at iso_en $isolation and scan_en $scan"
            }
        }
    }
    return ""
}

#------------------------------------------------------------------------------
# Every output of every tile
#------------------------------------------------------------------------------

set misses {}
set checked 0
dict for {number outline} $outlines {
    set tile [$block findInst u_tile_$number]
    foreach iterm [$tile getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} {
            continue
        }
        incr checked
        set pin "u_tile_$number/[$mterm getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend misses "$pin is not connected"
            continue
        }
        set sinks [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength [$net getBTerms]] || [llength $sinks] != 1} {
            lappend misses "$pin drives [llength $sinks] pins and [llength [$net getBTerms]] ports"
            continue
        }

        set sink [lindex $sinks 0]
        set gate [$sink getInst]
        set name [$gate getName]
        if {[[$gate getMaster] isBlock] || ![string match AND2x* [[$gate getMaster] getName]]} {
            lappend misses "$pin drives $name ([[$gate getMaster] getName]), not an AND gate"
            continue
        }
        if {[power_net $gate] ne "VDD"} {
            lappend misses "$pin: clamp $name is on [power_net $gate], not VDD"
        }
        if {[tile_holding $gate $outlines] >= 0} {
            lappend misses "$pin: clamp $name lies inside u_tile_[tile_holding $gate $outlines]"
        }

        set enable [lsearch -inline -not -exact [signal_inputs $gate] $sink]
        set fault [enable_fault [$enable getNet] [string match scan_out* [$mterm getName]]]
        if {$fault ne ""} {
            lappend misses "$pin: clamp $name $fault"
        }
    }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

puts "tile outputs: $checked outputs of 8 tiles in $def"
foreach miss $misses {
    puts "  $miss"
}
if {[llength $misses]} {
    fail "[llength $misses] tile outputs are not clamped on VDD as specified"
}
if {$checked != 8 * 109} {
    fail "expected 109 outputs a tile, found [expr {$checked / 8.0}]"
}
puts "PASS tile outputs: each drives one AND clamp on VDD, outside the tiles"
