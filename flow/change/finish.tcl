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
tee -variable check_log [list detailed_route -check_only -output_drc $change_dir/final_drc.rpt -verbose 1]
if {![regexp {Number of violations = (\d+)} $check_log -> violations]} {
    error "change finish: the rule check printed no count of violations"
}
puts "change finish: $violations routing violations in the spliced layout"
if {$violations != 0} {
    error "change finish: $violations routing violations, see $change_dir/final_drc.rpt"
}
check_antennas -report_file $change_dir/final_antenna.rpt

write_db      $change_dir/final.odb
write_verilog $change_dir/final.v
