#------------------------------------------------------------------------------
# edit.tcl  Status clear mapped onto the routed base's spares
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/spare_cells.tcl

set base_dir   [setting_from_env CHANGE_BASE_DIR build/mersin_srt]
set change_dir [setting_from_env CHANGE_DIR      build/eco/mersin_srt]
file mkdir $change_dir
read_db $base_dir/final.odb
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Queries
#------------------------------------------------------------------------------

proc find_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "change: no register $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "change: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "change: net [$net getName] has no driver"
}

# The gate behind a net, past buffers and inverters; returns the gate and
# the count of inverters passed
proc logic_driver {net} {
    set inversions 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        set master [[$driver getMaster] getName]
        if {[regexp {^INVx} $master]} {
            incr inversions
        } elseif {![regexp {^(BUFx|HB[0-9])} $master]} {
            return [list $driver $inversions]
        }
        set net [pin_net $driver A]
    }
    error "change: no gate within eight buffers of [$net getName]"
}

# Input pins of a gate whose net carries NET itself, through buffers and
# pairs of inverters
proc pins_reading {gate net} {
    set found {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set source [$iterm getNet]
        set inversions 0
        for {set depth 0} {$depth < 8} {incr depth} {
            if {$source eq $net} {
                if {$inversions % 2 == 0} {
                    lappend found $iterm
                }
                break
            }
            set driver [net_driver $source]
            set master [[$driver getMaster] getName]
            if {[regexp {^INVx} $master]} {
                incr inversions
            } elseif {![regexp {^(BUFx|HB[0-9])} $master]} {
                break
            }
            set source [pin_net $driver A]
        }
    }
    return $found
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The unused spare of a master nearest to a point (database units). A spare
# is unused while its output has no net.
proc nearest_spare {cell point} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "$cell$::spare_suffix"} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        lassign [inst_centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "change: no unused spare $cell left"
    }
    return $best
}

proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

#------------------------------------------------------------------------------
# Edits
#------------------------------------------------------------------------------

# Every net whose pins change is routed again, the spares' tie nets among
# them; every spare and old gate that is reconnected is listed
set changed_nets  [dict create]
set changed_cells [dict create]

proc note_net {net reason} {
    dict lappend ::changed_nets [$net getName] $reason
}

# Moves a pin onto a net. The pin's old net, a spare's tie or a signal,
# loses its wire to the pin and is routed again.
# Spares and their ties are dont_touch, which holds off repair but also
# these edits, so the mark is lifted for the edit and put back.
proc reconnect {iterm net reason} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marked {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} {
        note_net $old "loses [$inst getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $marked {
        $object setDoNotTouch 1
    }
    note_net $net $reason
    dict set ::changed_cells [$inst getName] [[$inst getMaster] getName]
}

# Takes the nearest spare of a master to the cells that it will join, ties
# its inputs to the nets given as pin net pairs and gives its output a new net
proc use_spare {cell near output_name inputs reason} {
    set spare [nearest_spare $cell [centroid $near]]
    foreach {pin net} $inputs {
        reconnect [$spare findITerm $pin] $net $reason
    }
    set output [odb::dbNet_create [ord::get_db_block] $output_name]
    set output_pin ""
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            set output_pin $iterm
        }
    }
    $spare setDoNotTouch 0
    $output_pin connect $output
    $spare setDoNotTouch 1
    note_net $output "new: output of [$spare getName]"
    dict set ::changed_cells [$spare getName] [[$spare getMaster] getName]
    puts [format "change: %-28s %-10s at %s for %s" [$spare getName] $cell [$spare getLocation] $output_name]
    return $output
}

#------------------------------------------------------------------------------
# Decode of the count 15
#------------------------------------------------------------------------------

# The count and valid registers hold their value on QN only, so the decode
# works on the inverted bits: clear = ~(QN0 | QN1 | QN2 | QN3 | QN_valid).
set valid [find_register {u_key_deal.cfg_valid$_SDFF_PP0_}]
set count {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend count [find_register "u_key_deal.cfg_count\[$bit\]\$_SDFFE_PP0P_"]
}
set count_qn [lmap register $count {pin_net $register QN}]
set valid_qn [pin_net $valid QN]

set low_pair  [use_spare NOR2x1 [lrange $count 0 1] status_clear_count_low \
                   [list A [lindex $count_qn 0] B [lindex $count_qn 1]] "count bits 0 and 1"]
set high_pair [use_spare NOR2x1 [lrange $count 2 3] status_clear_count_high \
                   [list A [lindex $count_qn 2] B [lindex $count_qn 3]] "count bits 2 and 3"]
set count_n   [use_spare NAND2x1 $count status_clear_count_n \
                   [list A $low_pair B $high_pair] "count of 15, inverted"]
set clear_one [use_spare NOR2x1 [concat $count $valid] status_clear_decode \
                   [list A $count_n B $valid_qn] "configuration beat with the count 15"]

# The clear reaches the flags across the spine, so a group's larger driver
# takes it there
set flag_cells {}
foreach name {stat_err_partial$_SDFFE_PP0P_ stat_err_count$_SDFFE_PP0P_
              stat_err_bist$_SDFFE_PP0P_ stat_err_wait$_SDFFE_PP0P_} {
    lappend flag_cells [find_register $name]
}
set clear [use_spare BUFx6f [concat $count $valid $flag_cells] status_clear \
               [list A $clear_one] "status clear to the flags"]

#------------------------------------------------------------------------------
# Sticky flags
#------------------------------------------------------------------------------

# Each flag's next state is ~Y with Y = QN_flag & QN_error | reset. The new
# Y is Y | clear & QN_error, one AO21 behind the old gate: a clear empties
# the flag unless its error is set in the same cycle. The change enters at
# the old gate's output, whose short local net is the one that loses a pin,
# so that no wire of the flag's feedback or of the reset tree is routed again.
set flags {
    stat_err_partial {stat_err_partial$_SDFFE_PP0P_}
    stat_err_count   {stat_err_count$_SDFFE_PP0P_}
    stat_err_bist    {stat_err_bist$_SDFFE_PP0P_}
    stat_err_wait    {stat_err_wait$_SDFFE_PP0P_}
}
dict for {flag name} $flags {
    set register [find_register $name]
    lassign [logic_driver [pin_net $register D]] gate inversions
    set own_pins [pins_reading $gate [pin_net $register QN]]
    if {$inversions != 1 || ![string match AO21x* [[$gate getMaster] getName]] || [llength $own_pins] != 1
            || [[[lindex $own_pins 0] getMTerm] getName] ni {A1 A2}} {
        error "change: $name is not fed by an inverted AO21 with its own QN on one AND input"
    }
    set error_pin [$gate findITerm [expr {[[[lindex $own_pins 0] getMTerm] getName] eq "A1" ? "A2" : "A1"}]]
    set gate_output [pin_net $gate Y]
    set loads [lsearch -all -inline -not [lmap iterm [$gate_output getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] != 1} {
        error "change: the output of [$gate getName] for $name has [llength $loads] loads"
    }
    set held [use_spare AO21x1 [list $gate $register] ${flag}_next \
                  [list A1 $clear A2 [$error_pin getNet] B $gate_output] "$flag unless cleared"]
    reconnect [lindex $loads 0] $held "$flag next state"
}

#------------------------------------------------------------------------------
# Count error
#------------------------------------------------------------------------------

# The count error is ~(reset | QN_valid | legal). A clear beat counts as
# legal here, so it raises no count error.
set register [find_register {u_cfg.err_count$_SDFF_PP0_}]
lassign [logic_driver [pin_net $register D]] gate inversions
if {$inversions != 0 || ![string match NOR2x* [[$gate getMaster] getName]]} {
    error "change: u_cfg.err_count is not fed by a NOR2"
}
set legal_pin ""
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [logic_driver [$iterm getNet]] source
    if {[string match XOR2x* [[$source getMaster] getName]]} {
        set legal_pin $iterm
    }
}
if {$legal_pin eq ""} {
    error "change: no input of the count error's NOR2 comes from the count decode's XOR2"
}
set legal [$legal_pin getNet]
set legal_or_clear [use_spare AO21x1 [list $gate] count_legal_or_clear \
                        [list A1 $legal A2 $legal B $clear] "count 15 taken as legal"]
reconnect $legal_pin $legal_or_clear "count error"

#------------------------------------------------------------------------------
# Lists for routing and sign-off
#------------------------------------------------------------------------------

set out [open $change_dir/changed_nets.txt w]
dict for {name reasons} $changed_nets {
    puts $out [format "%-40s %s" $name [join $reasons "; "]]
}
close $out
set out [open $change_dir/changed_cells.txt w]
dict for {name master} $changed_cells {
    puts $out [format "%-40s %s" $name $master]
}
close $out
puts "change: [dict size $changed_cells] cells reconnected, [dict size $changed_nets] nets to route"

# A net that loses a pin loses its wire, which would still reach the pin,
# and is routed again whole in the next step. A net that only gains pins
# keeps its wire, so that its wiring above the change's layers stays, and
# only the branches to its new pins are added.
set rerouted 0
dict for {name reasons} $changed_nets {
    if {[lsearch -glob $reasons "loses *"] < 0} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "change: $rerouted nets that lose a pin are routed again whole"

write_db  $change_dir/edited.odb
write_def $change_dir/edited.def
