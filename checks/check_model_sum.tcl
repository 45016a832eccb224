#------------------------------------------------------------------------------
# check_model_sum.tcl  Timing model against its netlist, port by port
#------------------------------------------------------------------------------

if {$argc != 4} {
    puts "FAIL usage: check_model_sum.tcl LABEL NETLIST_TABLE MODEL_TABLE TOLERANCE_PS"
    exit 1
}
lassign $argv label netlist_table model_table tolerance

proc fail {message} {
    puts "FAIL model $::label: $message"
    exit 1
}

if {![string is double -strict $tolerance] || $tolerance <= 0} {
    fail "tolerance $tolerance is not a positive number"
}

#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

set columns {setup_rise setup_fall hold_rise hold_fall}

# Slacks by key: {port NAME COLUMN} or {through FROM TO max|min}. Clock and
# direction of each port by name.
proc read_table {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "no table $path"
    }
    set stream [open $path]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {[lindex $lines 0] ne [join [list port direction clock {*}$::columns] "\t"]} {
        fail "$path: unknown header [lindex $lines 0]"
    }
    set slacks [dict create]
    set ports [dict create]
    set bounded {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "through" && [llength $fields] == 5} {
            lassign $fields - from to side slack
            if {$side ni {max min} || ![string is double -strict $slack]} {
                fail "$path line $number: unread path $line"
            }
            dict set slacks [list through $from $to $side] $slack
            continue
        }
        if {[lindex $fields 0] eq "bounded" && [llength $fields] == 2} {
            lappend bounded [lindex $fields 1]
            continue
        }
        if {[llength $fields] != 7 || [lindex $fields 1] ni {input output}} {
            fail "$path line $number: unread line $line"
        }
        lassign $fields port direction clock
        dict set ports $port [list $direction $clock]
        foreach column $::columns value [lrange $fields 3 end] {
            if {$value ne "INF" && ![string is double -strict $value]} {
                fail "$path line $number: unread slack $value"
            }
            dict set slacks [list port $port $column] $value
        }
    }
    return [list $ports $slacks [lsort $bounded]]
}

lassign [read_table $netlist_table] netlist_ports netlist_slacks netlist_bounded
lassign [read_table $model_table] model_ports model_slacks model_bounded
if {$netlist_bounded ne $model_bounded} {
    fail "the two sessions read different delay bounds: $netlist_bounded and $model_bounded"
}

#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------

set ports_only [list]
foreach port [dict keys $netlist_ports] {
    if {![dict exists $model_ports $port]} {
        lappend ports_only "$port (netlist only)"
    }
}
foreach port [dict keys $model_ports] {
    if {![dict exists $netlist_ports $port]} {
        lappend ports_only "$port (model only)"
    }
}
if {[llength $ports_only]} {
    fail "[llength $ports_only] ports not in both, such as [lrange $ports_only 0 4]"
}

# Worst difference by group, a group being the kind of path and its clock
set worst [dict create]
set faults {}
set unjudged {}
set compared 0
foreach key [lsort -unique [concat [dict keys $netlist_slacks] [dict keys $model_slacks]]] {
    # Untimed stays the word INF, which expr would turn into a number
    set netlist INF
    set model   INF
    if {[dict exists $netlist_slacks $key]} {
        set netlist [dict get $netlist_slacks $key]
    }
    if {[dict exists $model_slacks $key]} {
        set model [dict get $model_slacks $key]
    }
    if {[lindex $key 0] eq "through"} {
        lassign $key - from to side
        set group [list input-output [dict get {max setup min hold} $side] -]
        set name "$from to $to"
    } else {
        lassign $key - port column
        lassign [dict get $netlist_ports $port] direction clock
        if {[dict get $model_ports $port] ne [list $direction $clock]} {
            lappend faults "$port is timed on $clock in the netlist, on [lindex [dict get $model_ports $port] 1] in the model"
            continue
        }
        set kind [expr {$direction eq "input" ? "input-register" : "register-output"}]
        set check [lindex [split $column _] 0]
        set group [list $kind $check $clock]
        set name "$port [string map {_ " "} $column]"
    }
    if {$netlist eq "INF" && $model eq "INF"} {
        continue
    }
    if {$netlist eq "INF" || $model eq "INF"} {
        lappend faults "$name: timed only in the [expr {$netlist eq "INF" ? "model" : "netlist"}]"
        continue
    }
    set difference [expr {$model - $netlist}]
    # An input bounded by set_max_delay -ignore_clock_latency meets a setup arc
    # in the model that already takes the insertion off, so the model reads it
    # about one insertion delay better. It is shown and not judged.
    if {[lindex $key 0] eq "port" && $port in $netlist_bounded && $check eq "setup"} {
        lappend unjudged [format "%s: model %.1f ps, netlist %.1f ps, %+.1f ps" $name $model $netlist $difference]
        continue
    }
    incr compared
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
        dict set worst $group [list $difference $name $netlist $model]
    }
    if {abs($difference) > $tolerance} {
        lappend faults [format "%s: model %.1f ps, netlist %.1f ps, %+.1f ps" $name $model $netlist $difference]
    }
}

if {$compared == 0} {
    fail "no boundary slack in both tables"
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

if {[lsearch -index 0 [concat [dict keys $netlist_slacks] [dict keys $model_slacks]] through] < 0} {
    puts [format "model %-15s %-16s no path in either view" $label input-output]
}
foreach group [lsort [dict keys $worst]] {
    lassign $group kind check clock
    lassign [dict get $worst $group] difference name
    puts [format "model %-15s %-16s %-5s %-9s worst %+6.1f ps  (%s)" $label $kind $check $clock $difference $name]
}
foreach line $unjudged {
    puts "  not judged, bounded input $line"
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "  over $fault"
    }
    fail "[llength $faults] slacks differ by more than $tolerance ps or are timed in one view only"
}
puts "PASS model $label: $compared slacks within $tolerance ps"
