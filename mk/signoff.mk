#------------------------------------------------------------------------------
# signoff.mk  Both levels from the RTL to GDS, then sign-off of both grades
#------------------------------------------------------------------------------

SIGNOFF_OUT  := $(BUILD)/so

# Two whole runs go side by side, one for each grade, so each takes half of
# the jobs
SIGNOFF_JOBS ?= 7

.PHONY: signoff signoff-build signoff-tiles signoff-tops signoff-checks \
        signoff-srt_tile signoff-srt_tile_900 signoff-mersin_srt signoff-mersin_srt_900 \
        release release-tiles release-tops \
        release-srt_tile release-srt_tile_900 release-mersin_srt release-mersin_srt_900

# The tile's views must exist before the top is synthesized and laid out,
# so the build runs in this order rather than by prerequisites alone.
signoff-build:
	$(MAKE) synth-tile
	$(MAKE) tile
	$(MAKE) synth-top
	$(MAKE) top-gds

# One whole run of a configuration, recorded in the runs table: name
define signoff_run
signoff-$(1):
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --record --out $$(SIGNOFF_OUT)/$(1)
endef

$(foreach name,srt_tile srt_tile_900 mersin_srt mersin_srt_900,$(eval $(call signoff_run,$(name))))

# The tile runs of both grades side by side, then the top runs, each of
# which reads its grade's tile report
signoff-tiles: signoff-build
	$(MAKE) -j 2 signoff-srt_tile signoff-srt_tile_900

signoff-tops: signoff-tiles
	$(MAKE) -j 2 signoff-mersin_srt signoff-mersin_srt_900

# The hand-off views, and the project's own checks of what the sign-off
# command does not judge, at both grades
signoff-checks: signoff-tops
	$(MAKE) views
	$(MAKE) -k check-layout check-floorplan-tile check-floorplan-top check-model verify verify-scan-shift \
	    check-selftest

signoff: signoff-checks

#------------------------------------------------------------------------------
# Release
#------------------------------------------------------------------------------
# The release bars, in runs of their own after make signoff has recorded the
# figures that they compare with. Each run has its own report folder.

define release_run
release-$(1):
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --release --out $$(SIGNOFF_OUT)/$(1)_release
endef

$(foreach name,srt_tile srt_tile_900 mersin_srt mersin_srt_900,$(eval $(call release_run,$(name))))

release-tiles:
	$(MAKE) -j 2 release-srt_tile release-srt_tile_900

release-tops: release-tiles
	$(MAKE) -j 2 release-mersin_srt release-mersin_srt_900

release: release-tops
