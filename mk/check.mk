#------------------------------------------------------------------------------
# check.mk  Project checks of the layouts against their targets
#------------------------------------------------------------------------------

CHECK_PNR := openroad -no_splash -exit

.PHONY: check-floorplan-tile check-floorplan-top

# The placed DEF is read, since the open tool can't read the router's .odb
check-floorplan-tile: $(BUILD)/srt_tile/placed.def
	TILE_BUILD=$(BUILD)/srt_tile CHECK_DEF=$(BUILD)/srt_tile/placed.def \
	    $(CHECK_PNR) flow/check_floorplan.tcl

# The top is checked on its placed DEF as well
check-floorplan-top: $(BUILD)/mersin_srt/3_place.def
	CHECK_DEF=$(BUILD)/mersin_srt/3_place.def TILE_LEF=$(BUILD)/srt_tile/views/srt_tile.lef \
	    $(CHECK_PNR) flow/check_top_floorplan.tcl
