#------------------------------------------------------------------------------
# estimate_parasitics.tcl  Placed netlist and wire estimate of one level
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] kit.tcl]

set def    [input_file ESTIMATE_DEF]
set output $::env(ESTIMATE_OUT)

read_kit_lefs
if {[info exists ::env(ESTIMATE_LEF)] && $::env(ESTIMATE_LEF) ne ""} {
    read_lef [input_file ESTIMATE_LEF]
}
read_kit_libs slow
read_def $def

# The kit's layer values serve both corners, so one file stands for both.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $output.spef
write_verilog $output.v
puts "estimate of $def in $output.v and $output.spef"
