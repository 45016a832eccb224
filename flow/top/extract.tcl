#------------------------------------------------------------------------------
# extract.tcl  Parasitics of the routed top as sign-off extracts them
#------------------------------------------------------------------------------

source flow/top/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $ram_lef
read_lef $tile_lef
read_def $::env(EXTRACT_DEF)

# The router's own extraction read hold at the fast corner 6.4 ps better
# than sign-off on the release 1.0 layout, whatever cut resistances it was
# given. This session extracts as sign-off does, in the open tool, with the
# kit's cut resistances in ohms, so the ECO repairs hold on the same wires.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8
                      V6 8.2   V7 8.2   V8 6.3   V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) from $::env(EXTRACT_DEF)"
