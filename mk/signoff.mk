#------------------------------------------------------------------------------
# signoff.mk  Both levels from the RTL to GDS, then sign-off of both grades
#------------------------------------------------------------------------------

SIGNOFF_OUT  := $(BUILD)/so

# Two whole runs go side by side, one for each grade, so each takes half of
# the jobs. A top run takes up to 21 GB, so no more than two run at once.
SIGNOFF_JOBS ?= 7

BASE_RUNS   := srt_tile srt_tile_900 mersin_srt mersin_srt_900
CHANGE_RUNS := mersin_srt_eco mersin_srt_eco_900

.PHONY: signoff signoff-build signoff-tiles signoff-tops signoff-change signoff-checks \
        $(foreach name,$(BASE_RUNS) $(CHANGE_RUNS),signoff-$(name) release-$(name)) \
        release release-tiles release-tops release-change

# The tile's views must exist before the top is synthesized and laid out,
# so the build runs in this order rather than by prerequisites alone. The
# rebuilt base is compared with the signed-off one, then changed.
signoff-build:
	$(MAKE) synth-tile
	$(MAKE) tile
	$(MAKE) synth-top
	$(MAKE) top-gds
	$(MAKE) change

# One whole run of a configuration, recorded in the runs table: name
define signoff_run
signoff-$(1):
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --record --out $$(SIGNOFF_OUT)/$(1)
endef

$(foreach name,$(BASE_RUNS) $(CHANGE_RUNS),$(eval $(call signoff_run,$(name))))

# The tile runs of both grades side by side, then the base's top runs, each
# of which reads its grade's tile report, then the change's
signoff-tiles: signoff-build
	$(MAKE) -j 2 signoff-srt_tile signoff-srt_tile_900

signoff-tops: signoff-tiles
	$(MAKE) -j 2 signoff-mersin_srt signoff-mersin_srt_900

signoff-change: signoff-tops
	$(MAKE) -j 2 signoff-mersin_srt_eco signoff-mersin_srt_eco_900

# The hand-off views of the release, which is the changed top, and the
# project's own checks of what the sign-off command does not judge, at both
# grades. The floorplan and spare checks read the base, whose placement the
# change keeps.
RELEASE_VARS := TOP_BUILD=$(CHANGE_BUILD) TOP_SIGNOFF=$(SIGNOFF_OUT)/mersin_srt_eco \
                SCAN_TOP_NETLIST=$(CHANGE_BUILD)/final.v

signoff-checks: signoff-change
	$(MAKE) views $(RELEASE_VARS)
	$(MAKE) -k check-layout check-model verify verify-scan-shift $(RELEASE_VARS)
	$(MAKE) -k check-floorplan-tile check-floorplan-top check-spares check-selftest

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

$(foreach name,$(BASE_RUNS) $(CHANGE_RUNS),$(eval $(call release_run,$(name))))

release-tiles:
	$(MAKE) -j 2 release-srt_tile release-srt_tile_900

release-tops: release-tiles
	$(MAKE) -j 2 release-mersin_srt release-mersin_srt_900

release-change: release-tops
	$(MAKE) -j 2 release-mersin_srt_eco release-mersin_srt_eco_900

release: release-change
