#------------------------------------------------------------------------------
# clock_slew_limits.tcl  Clock-path slew limits set by the constraints
#------------------------------------------------------------------------------

foreach path $argv {
    if {![file readable $path]} {
        puts stderr "FAIL no constraints file $path"
        exit 1
    }
    set stream [open $path]
    set text [string map {"\\\n" " "} [read $stream]]
    close $stream

    foreach line [split $text "\n"] {
        set line [string trim [regsub {(^|;)\s*#.*$} $line ""]]
        if {![regexp {\mset_max_transition\M} $line] || ![regexp -- {-clock_path\M} $line]} {
            continue
        }
        set words [lrange [regexp -all -inline {\S+} $line] 1 end]
        set value [lsearch -inline -regexp $words {^[0-9.]+([eE][-+]?[0-9]+)?$}]
        if {$value eq ""} {
            puts stderr "FAIL $path: no number in '$line'"
            exit 1
        }
        # One line a limit: level (the file name less its mode), limit, file
        set level [regsub {_(func|shift|tiles_off)$} [file rootname [file tail $path]] ""]
        puts "$level $value $path"
    }
}
