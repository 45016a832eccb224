#------------------------------------------------------------------------------
# save.tcl  Database and DEF of one tile stage
#------------------------------------------------------------------------------

file mkdir $build_dir
write_db  $build_dir/$stage_output.odb
write_def $build_dir/$stage_output.def
