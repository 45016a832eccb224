#------------------------------------------------------------------------------
# check_upf.tcl  Power intent read on the top netlist
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set upf     [input_file UPF_FILE]
set netlist [input_file UPF_NETLIST]
set scratch $::env(UPF_SCRATCH)

read_kit_lefs
read_lef [input_file UPF_TILE_LEF]
read_verilog $netlist
link_design mersin_srt

set block  [ord::get_db_block]
set misses {}

#------------------------------------------------------------------------------
# Names in the strategies
#------------------------------------------------------------------------------

# The file is run once in a safe interpreter in which every UPF command only
# records its options, because the reader takes names that match nothing.
set calls {}
proc record {command args} {
    lappend ::calls [list $command $args]
}

set upf_commands {
    upf_version create_power_domain create_supply_port create_supply_net connect_supply_net
    set_domain_supply_net add_port_state create_pst add_pst_state set_isolation
}
set reader [interp create -safe]
foreach command $upf_commands {
    interp alias $reader $command {} record $command
}
set stream [open $upf]
set text [read $stream]
close $stream
if {[catch {$reader eval $text} message]} {
    fail "$upf does not run as UPF: $message"
}
interp delete $reader

proc option {arguments name} {
    set index [lsearch -exact $arguments $name]
    return [expr {$index < 0 ? "" : [lindex $arguments [expr {$index + 1}]]}]
}

proc has_port {master name} {
    foreach mterm [$master getMTerms] {
        set port [$mterm getName]
        if {$port eq $name || [regsub {\[\d+\]$} $port ""] eq $name} {
            return 1
        }
    }
    return 0
}

# An element is the scope (.), an instance, or a port of an instance.
proc element_exists {name} {
    set block [ord::get_db_block]
    if {$name eq "." || [$block findInst $name] ne "NULL"} {
        return 1
    }
    if {[regexp {^(.+)/([^/]+)$} $name -> inst port]} {
        set found [$block findInst $inst]
        return [expr {$found ne "NULL" && [has_port [$found getMaster] $port]}]
    }
    return 0
}

# A control signal is a net, a top port or a pin of an instance in the
# netlist, or a net of the RTL. The UPF describes the design as written, and
# synthesis keeps no name for the enables inside the power controller and
# the clamps, so their RTL names are looked up in the list of the flattened
# RTL's nets.
set rtl_names [dict create]
set stream [open [input_file UPF_RTL_NAMES]]
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        dict set rtl_names $line 1
    }
}
close $stream
if {[dict size $rtl_names] == 0} {
    fail "the RTL name list [input_file UPF_RTL_NAMES] is empty"
}

proc signal_exists {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findBTerm $name] ne "NULL"} {
        return 1
    }
    if {[dict exists $::rtl_names [string map {/ .} $name]]} {
        return 1
    }
    return [element_exists $name]
}

proc similar_cells {name} {
    set stem [string map {/ .} $name]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $stem* [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lrange $found 0 2]
}

set domains [dict create]
set strategies 0
foreach call $calls {
    lassign $call command arguments
    switch $command {
        create_power_domain {
            set domain [lindex $arguments 0]
            dict set domains $domain 1
            foreach element [option $arguments -elements] {
                if {![element_exists $element]} {
                    lappend misses "domain $domain: no element $element"
                }
            }
        }
        set_isolation {
            incr strategies
            set strategy [lindex $arguments 0]
            set domain [option $arguments -domain]
            if {![dict exists $domains $domain]} {
                lappend misses "isolation $strategy: no domain $domain"
            }
            foreach element [concat [option $arguments -elements] [option $arguments -exclude_elements]] {
                if {![element_exists $element]} {
                    lappend misses "isolation $strategy: no element $element"
                }
            }
            set signal [option $arguments -isolation_signal]
            if {![signal_exists $signal]} {
                set near [similar_cells $signal]
                lappend misses "isolation $strategy: no net, port or pin $signal[expr {[llength $near] ? " (cells of that name: $near)" : ""}]"
            }
        }
    }
}
puts "upf: [dict size $domains] power domains and $strategies isolation strategies in $upf, names checked on $netlist"

#------------------------------------------------------------------------------
# The open reader
#------------------------------------------------------------------------------

# Each command that the file issues is read on its own, in order and with its
# variables filled in, so that every one the reader refuses is listed and not
# only the first. An option it does not know is dropped and the command read
# again, to find the rest.
proc read_piece {piece command arguments} {
    set stream [open $piece w]
    puts $stream [list $command {*}$arguments]
    close $stream
    sta::redirect_string_begin
    set failed [catch {read_upf -file $piece} message]
    set said [string trim [sta::redirect_string_end]]
    return [expr {$failed ? ($said ne "" ? [lindex [split $said "\n"] end] : $message) : ""}]
}

file mkdir $scratch
set number 0
set refused [dict create]
foreach call $calls {
    lassign $call command arguments
    set piece [file join $scratch command_[incr number].upf]
    set unknown {}
    set reason [read_piece $piece $command $arguments]
    while {[regexp {(-\w+) is not a known keyword or flag} $reason -> flag] && [llength $unknown] < 8} {
        lappend unknown $flag
        set index [lsearch -exact $arguments $flag]
        set last [expr {[string match -* [lindex $arguments $index+1]] ? $index : $index + 1}]
        set arguments [lreplace $arguments $index $last]
        set reason [read_piece $piece $command $arguments]
    }
    if {[llength $unknown]} {
        set reason "unknown options [join $unknown {, }][expr {$reason eq "" ? "" : ", then $reason"}]"
    }
    if {$reason ne ""} {
        dict lappend refused "$command: $reason" $number
    }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

set count 0
dict for {reason numbers} $refused {
    incr count [llength $numbers]
    lappend misses "read_upf refuses [llength $numbers] x $reason"
}
puts "upf: read_upf refused $count of $number commands"
foreach miss $misses {
    puts "  $miss"
}
if {[llength $misses]} {
    fail "[llength $misses] faults in the power intent"
}
puts "PASS upf: read without error, every strategy names objects of the netlist or the RTL"
