#------------------------------------------------------------------------------
# top_layout_hooks.tcl  laypnr settings for the top-level stages
#------------------------------------------------------------------------------

# Called by the top's layout scripts at the start of each stage. Settings made
# here are kept in the database, so later stages inherit them.
proc top_layout_hook {stage} {
    switch $stage {
        place {
            # laypnr's repairs buffer nets into and over hardened blocks
            # against switching neighbours, which no limit of the project asks
            # for. At the top that took 9,500 buffers at global route and
            # crowded the strips, so these cures are turned off.
            set_signoff_parts -noise_cures 0
        }
    }
}
