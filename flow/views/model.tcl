#------------------------------------------------------------------------------
# model.tcl  Top timing model of one mode and corner
#------------------------------------------------------------------------------

# One corner a session, since with several loaded every model would take the
# slow corner's clock-to-output. The constraints are the mode's numbers
# without driving cells, which would count into every arc.
source flow/views/load.tcl

set mode  $::env(VIEW_MODE)
set model $::env(VIEW_LIB)

read_sdc $::env(VIEW_MODEL_SDC)

# The model's supply pins are those of the abstract
source flow/views/supply_pins.tcl

set library [file rootname [file tail $model]]
write_timing_model -library_name $library -cell_name $level $model
puts "views: $level $mode $corner timing model in $model"
