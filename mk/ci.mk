#------------------------------------------------------------------------------
# ci.mk  Checks run on every landing
#------------------------------------------------------------------------------

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-lock ci-function-tile ci-function-top ci-tile-flow ci-top-flow ci-equiv ci-early ci-early-900 \
        ci-floorplan ci-verify ci-scan

ci: ci-lock ci-function-tile ci-function-top ci-verify ci-tile-flow ci-top-flow ci-equiv ci-early ci-early-900 \
    ci-floorplan ci-scan
	@echo "ci: every step passed"

ci-lock:
	signoff lock

# Testbench, design description, mutants and coverage of each level
ci-function-tile:
	signoff run signoff/srt_tile.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/tile_function

ci-function-top:
	signoff run signoff/mersin_srt.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top_function

# The tile's flow through placement
ci-tile-flow: tile-place

# The last netlist of that flow against the RTL
ci-equiv: tile-place
	$(MAKE) equiv-tile TILE_NETLIST=$(BUILD)/srt_tile/placed.v

# Both levels through routing, in the order of the full build: the tile's
# layout and timing views, the top's synthesis on them, the top's layout
ci-top-flow: ci-tile-flow
	$(MAKE) $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS_DIR)/srt_tile_$(corner).lib) $(TILE_VIEWS_DIR)/srt_tile.lef
	$(MAKE) synth-top
	$(MAKE) top-eco

ci-early: tile-place ci-top-flow
	signoff run signoff/srt_tile.toml -j $(THREADS) --early $(BUILD)/srt_tile/placed.def --out $(CI_OUT)/tile_early
	signoff run signoff/mersin_srt.toml -j $(THREADS) --early $(BUILD)/synth/mersin_srt/synth.v --out $(CI_OUT)/top_early

# The same at 900 MHz, beside the runs above
ci-early-900: tile-place ci-top-flow
	signoff run signoff/srt_tile_900.toml -j $(THREADS) --early $(BUILD)/srt_tile/placed.def --out $(CI_OUT)/tile_early_900
	signoff run signoff/mersin_srt_900.toml -j $(THREADS) --early $(BUILD)/synth/mersin_srt/synth.v --out $(CI_OUT)/top_early_900

ci-floorplan: ci-top-flow
	$(MAKE) check-floorplan-tile check-floorplan-top

# A pattern through every chain of both routed netlists
ci-scan: ci-top-flow
	$(MAKE) verify-scan-shift

# The project's own RTL simulations
ci-verify: verify
