#------------------------------------------------------------------------------
# signoff.mk  Both levels from the RTL to GDS, then sign-off of both grades
#------------------------------------------------------------------------------

SIGNOFF_OUT  := $(BUILD)/so

# Two whole runs go side by side, one for each grade, so each takes half of
# the jobs
SIGNOFF_JOBS ?= 7

SIGNOFF_RUNS := srt_tile srt_tile_900 mersin_srt mersin_srt_900

# Two top runs side by side took up to 47,189 of the machine's 48,327 MiB,
# about 22,500 MiB each. The second starts beside the first only if
# MemAvailable holds both peaks and 1,000 MiB more when the pair starts, and
# after the first otherwise.
TOP_PAIR_MARGIN_MIB ?= 46000
TOP_PAIR            := mk/run_pair.sh $(TOP_PAIR_MARGIN_MIB)

.PHONY: signoff signoff-build signoff-tiles signoff-tops signoff-checks \
        $(foreach name,$(SIGNOFF_RUNS),signoff-$(name) release-$(name)) \
        release release-tiles release-tops

# The tile's views must exist before the top is synthesized and laid out,
# so the build runs in this order rather than by prerequisites alone. The
# rebuilt tile must match its committed fingerprint. The top's fingerprint is
# written from the signed-off top (make fingerprint-base
# FINGERPRINT_LEVELS=mersin_srt) as the base of a later metal change.
signoff-build:
	$(MAKE) synth-tile
	$(MAKE) tile
	$(MAKE) check-fingerprint FINGERPRINT_LEVELS=srt_tile
	$(MAKE) synth-top
	$(MAKE) top-gds

# One whole run of a configuration, recorded in the runs table: name
signoff_command = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/$(1)

define signoff_run
signoff-$(1):
	$$(call signoff_command,$(1))
endef

$(foreach name,$(SIGNOFF_RUNS),$(eval $(call signoff_run,$(name))))

# The tile runs of both grades side by side, then the top runs, each of which
# reads its grade's tile report
signoff-tiles: signoff-build
	$(MAKE) -j 2 signoff-srt_tile signoff-srt_tile_900

signoff-tops: signoff-tiles
	$(TOP_PAIR) "$(call signoff_command,mersin_srt)" "$(call signoff_command,mersin_srt_900)"

# The hand-off views and the project's own checks of what the sign-off
# command does not judge, at both grades
signoff-checks: signoff-tops
	$(MAKE) views
	$(MAKE) -k check-layout check-model verify verify-scan-shift \
	    check-floorplan-tile check-floorplan-top check-spares check-selftest

signoff: signoff-checks

#------------------------------------------------------------------------------
# Release
#------------------------------------------------------------------------------
# The release bars, in runs of their own after make signoff has recorded the
# figures that they compare with. Each run has its own report folder.

release_command = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/$(1)_release

define release_run
release-$(1):
	$$(call release_command,$(1))
endef

$(foreach name,$(SIGNOFF_RUNS),$(eval $(call release_run,$(name))))

release-tiles:
	$(MAKE) -j 2 release-srt_tile release-srt_tile_900

release-tops: release-tiles
	$(TOP_PAIR) "$(call release_command,mersin_srt)" "$(call release_command,mersin_srt_900)"

release: release-tops
