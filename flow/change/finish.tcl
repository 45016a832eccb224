#------------------------------------------------------------------------------
# finish.tcl  Database, netlist and checks of the changed top
#------------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/change/settings.tcl

set change_dir [setting_from_env CHANGE_DIR build/eco/mersin_srt]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $ram_lef
read_lef $tile_lef
read_def $change_dir/final.def
set_thread_count $route_threads

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

# The spliced wiring is checked whole against the rules, and nothing is
# routed: a violation stops the stage
check_placement
file delete -force $change_dir/final_drc.rpt
drt::check_drc -output_file $change_dir/final_drc.rpt
if {![file exists $change_dir/final_drc.rpt]} {
    error "change finish: the rule check wrote no report"
}
set stream [open $change_dir/final_drc.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
puts "change finish: $violations routing violations in the spliced layout"
if {$violations != 0} {
    error "change finish: $violations routing violations, see $change_dir/final_drc.rpt"
}
check_antennas -report_file $change_dir/final_antenna.rpt

write_db      $change_dir/final.odb
write_verilog $change_dir/final.v
