#------------------------------------------------------------------------------
# settings.tcl  Settings of the metal-only change
#------------------------------------------------------------------------------

# New wiring stays below M6, so every mask from V5 up is unchanged
set change_routing_layers M2-M5
