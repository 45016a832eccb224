#------------------------------------------------------------------------------
# kit.tcl  Kit views and reporting for the layout checks
#------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [lmap flavour {R L SL} {format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $flavour}]
set ram_lef      $platform_dir/lef/fakeram7_256x256.lef
# The layout's copy of the macro's view, which names it a macro
set ram_lib      [expr {[info exists ::env(RAM_LIB)] ? $::env(RAM_LIB) : "build/lib/fakeram7_256x256.lib"}]

set tile_pattern {^u_tile_([0-7])$}

#------------------------------------------------------------------------------
# Verdicts
#------------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path] || [file size $path] == 0} {
        fail "$variable: no file $path"
    }
    return $path
}

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

proc read_kit_lefs {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::ram_lef
}

# corner is slow or fast. The kit ships a later SIMPLE group at FF as well,
# and the dates pick the set that the flow and sign-off read.
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc read_kit_libs {corner} {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach flavour {RVT LVT SLVT} {
        dict for {group date} $::lib_dates {
            set found [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date.lib*]
            if {[llength $found] != 1} {
                fail "expected one $group $flavour $process library of $date, found [llength $found]"
            }
            read_liberty [lindex $found 0]
        }
    }
    read_liberty $::ram_lib
}

#------------------------------------------------------------------------------
# Layout queries
#------------------------------------------------------------------------------

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Outline of every tile, by tile number, in database units
proc tile_outlines {} {
    set outlines [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::tile_pattern [$inst getName] -> number]} {
            set box [$inst getBBox]
            dict set outlines $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[dict size $outlines] != 8} {
        fail "found [dict size $outlines] tiles, expected 8"
    }
    return $outlines
}

# Tile whose outline overlaps the instance, or -1
proc tile_holding {inst outlines} {
    set box [$inst getBBox]
    dict for {number outline} $outlines {
        lassign $outline x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return $number
        }
    }
    return -1
}

# Net on the instance's power pin, or an empty string
proc power_net {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return [lsort -unique $nets]
}
