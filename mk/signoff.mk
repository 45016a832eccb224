#------------------------------------------------------------------------------
# signoff.mk  Both levels from the RTL to GDS, then sign-off
#------------------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/so

.PHONY: signoff signoff-build signoff-tile signoff-top signoff-checks

# The tile's views must exist before the top is synthesized and laid out,
# so the build runs in this order rather than by prerequisites alone.
signoff-build:
	$(MAKE) synth-tile
	$(MAKE) tile
	$(MAKE) synth-top
	$(MAKE) top-gds

# One whole sign-off run at a time: the tile, whose report the top's levels
# check reads, then the top
signoff-tile: signoff-build
	signoff run signoff/srt_tile.toml -j $(THREADS) --out $(SIGNOFF_OUT)/srt_tile

signoff-top: signoff-tile
	signoff run signoff/mersin_srt.toml -j $(THREADS) --out $(SIGNOFF_OUT)/mersin_srt

# The project's own checks of what the sign-off command does not judge
signoff-checks: signoff-top
	$(MAKE) -k check-layout check-floorplan-tile check-floorplan-top verify verify-scan-shift check-selftest

signoff: signoff-checks
