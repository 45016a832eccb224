#------------------------------------------------------------------------------
# load.tcl  Final database of one level at one corner
#------------------------------------------------------------------------------

set level $::env(VIEW_LEVEL)

# Both levels' settings loop over corners with a variable of this name, so
# the corner is set again once they are read
switch $level {
    srt_tile {
        source flow/tile/settings.tcl
        set corner $::env(VIEW_CORNER)
        foreach lib [set ${corner}_libs] {
            read_liberty $lib
        }
        read_db $build_dir/final.odb
    }
    mersin_srt {
        source flow/top/settings.tcl
        set timing_corners [list $::env(VIEW_CORNER)]
        read_db $build_dir/final.odb
        source flow/top/libraries.tcl
        if {[get_lib_cells -quiet */$tile_master] eq ""} {
            error "no timing view of $tile_master at $::env(VIEW_CORNER)"
        }
    }
    default {
        error "no level $level"
    }
}
set corner $::env(VIEW_CORNER)

set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "$build_dir/final.odb holds [$block getName], not $level"
}

# Parasitics, when the session times the layout
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
}
