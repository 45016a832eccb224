#------------------------------------------------------------------------------
# check_ir_sum.tcl  Static drop of the top and the tile together
#------------------------------------------------------------------------------

package require json

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

lassign $argv top_report tile_report limit

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

# Drop by net from the ir check of one whole sign-off run
proc drops_of {path} {
    if {![file readable $path]} {
        fail "no sign-off report $path"
    }
    set stream [open $path]
    set report [json::json2dict [read $stream]]
    close $stream

    set level [dict get $report name]
    set left_out [expr {[dict exists $report not_run] ? [dict get $report not_run] : "unknown"}]
    if {([dict exists $report early] && [dict get $report early]) || [llength $left_out]} {
        fail "$path is not a whole sign-off run of $level (not run: $left_out)"
    }
    # The drop belongs to the layout that sign-off read, so that layout must
    # still be the one in the build.
    dict for {input digest} [dict get $report inputs] {
        if {[file extension $input] in {.def .odb} && (![file exists $input] || [sha256 $input] ne $digest)} {
            fail "$path was made from another $input than the one there now"
        }
    }
    if {![dict exists $report checks ir items] || ![dict exists $report checks power items]} {
        fail "$path has no ir or power check"
    }

    set drops [dict create]
    foreach item [dict get $report checks ir items] {
        set name [dict get $item name]
        set text [dict get $item text]
        if {![regexp {^drop/(\S+)$} $name -> net]} {
            continue
        }
        if {[dict get $item status] eq "error" || ![regexp {^([-+.\deE]+) %} $text -> share]} {
            fail "$level: no drop for $net ($text)"
        }
        dict set drops $net $share
    }
    foreach item [dict get $report checks power items] {
        if {[dict get $item name] eq "total"} {
            set power [dict get $item text]
        }
    }
    if {![info exists power]} {
        fail "$level: the power check gives no total"
    }
    puts "ir: $level at $power"

    # The limit stands for peak power only if the power is the workload's.
    if {![regexp {on the run \S*workload} $power]} {
        fail "$level: the drop was not taken at the workload's power ($power)"
    }
    return [list $level $drops]
}

lassign [drops_of $top_report]  top  top_drops
lassign [drops_of $tile_report] tile tile_drops

#------------------------------------------------------------------------------
# Sums
#------------------------------------------------------------------------------

# Static drop is linear in current, so 3% at 1.25 times peak is the limit
# divided by 1.25 at the workload's power.
puts [format "ir: limit %.2f %% at the workload's power (3 %% at 1.25 times peak)" $limit]
puts [format "   %-9s %11s %11s %11s" net $top $tile sum]

set misses {}
foreach net {VDD VDD_SORT VSS} {
    if {![dict exists $top_drops $net]} {
        fail "$top reports no drop on $net"
    }
    set inside 0.0
    if {$net ne "VDD"} {
        if {![dict exists $tile_drops $net]} {
            fail "$tile reports no drop on $net"
        }
        set inside [dict get $tile_drops $net]
    }
    set sum [expr {[dict get $top_drops $net] + $inside}]
    puts [format "   %-9s %11.3f %11.3f %11.3f" $net [dict get $top_drops $net] $inside $sum]
    if {$sum > $limit} {
        lappend misses [format "%s %.3f %% over %.2f %%" $net $sum $limit]
    }
}

if {[llength $misses]} {
    fail "drop of both levels: [join $misses {, }]"
}
puts "PASS ir sum: every supply within $limit % at the workload's power"
