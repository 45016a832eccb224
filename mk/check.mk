#------------------------------------------------------------------------------
# check.mk  Project checks of the layouts against their targets
#------------------------------------------------------------------------------

CHECK_PNR := openroad -no_splash -exit

.PHONY: check-floorplan-tile

# The placed DEF is read, since the open tool can't read the router's .odb
check-floorplan-tile: $(BUILD)/srt_tile/placed.def
	TILE_BUILD=$(BUILD)/srt_tile CHECK_DEF=$(BUILD)/srt_tile/placed.def \
	    $(CHECK_PNR) flow/check_floorplan.tcl
