#------------------------------------------------------------------------------
# signoff.mk  Both levels from the RTL to GDS, then sign-off
#------------------------------------------------------------------------------

SIGNOFF_OUT  := $(BUILD)/so
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff signoff-build signoff-tile signoff-top signoff-checks release release-tile release-top

# The tile's views must exist before the top is synthesized and laid out,
# so the build runs in this order rather than by prerequisites alone.
signoff-build:
	$(MAKE) synth-tile
	$(MAKE) tile
	$(MAKE) synth-top
	$(MAKE) top-gds

# One whole sign-off run at a time: the tile, whose report the top's levels
# check reads, then the top. Each run writes its figures to the runs table.
signoff-tile: signoff-build
	signoff run signoff/srt_tile.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/srt_tile

signoff-top: signoff-tile
	signoff run signoff/mersin_srt.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/mersin_srt

# The hand-off views, and the project's own checks of what the sign-off
# command does not judge, the views' timing models among them
signoff-checks: signoff-top
	$(MAKE) views
	$(MAKE) -k check-layout check-floorplan-tile check-floorplan-top check-model verify verify-scan-shift \
	    check-selftest

signoff: signoff-checks

# Release bars, in runs of their own after make signoff has recorded the
# figures that they compare with
release-tile:
	signoff run signoff/srt_tile.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/srt_tile_release

release-top: release-tile
	signoff run signoff/mersin_srt.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/mersin_srt_release

release: release-top
