#------------------------------------------------------------------------------
# libraries.tcl  Timing libraries by corner
#------------------------------------------------------------------------------

if {![info exists timing_corners]} {
    set timing_corners {slow fast}
}
define_corners {*}$timing_corners

set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set tile_libs [dict create slow $tile_lib_slow fast $tile_lib_fast typical $tile_lib_typical]

foreach corner $timing_corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach vt $vt_flavors {
        foreach group $lib_groups {
            set date [dict get $lib_dates $group]
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
        }
    }
    read_liberty -corner $corner $ram_lib
    set tile_lib [dict get $tile_libs $corner]
    if {[file exists $tile_lib]} {
        read_liberty -corner $corner $tile_lib
    } else {
        puts "libraries: no timing view of $tile_master at $tile_lib"
    }
}
