#------------------------------------------------------------------------------
# change_layout_hooks.tcl  laypnr settings for the metal-only change
#------------------------------------------------------------------------------

# Called by the change's scripts at the start of a stage, in place of the
# base's hooks, which stay as they were signed off
proc top_layout_hook {stage} {
    switch $stage {
        change_route {
            # The change routes some nets whole. laypnr keeps a net's own
            # layer range through global and detailed routing, so those nets
            # stay on the change's layers and leave every mask above them as
            # it is.
            set_net_routing -layers $::change_routing_layers $::change_whole_nets
        }
    }
}
