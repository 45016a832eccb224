#------------------------------------------------------------------------------
# docs.mk  Pictures of the documents from sign-off results
#------------------------------------------------------------------------------

DOCS_OUT        := $(BUILD)/docs
DROP_MAP        := flow/drop_map.py
DROP_MAP_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
RAM_LEF         := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
TOP_SIGNOFF     ?= $(BUILD)/so/mersin_srt
TILE_SIGNOFF    ?= $(BUILD)/so/srt_tile

#------------------------------------------------------------------------------
# Static drop maps
#------------------------------------------------------------------------------
# One map a grade, level and supply, from the last whole sign-off run of the
# level at that grade. Bins of 1.5 um in the top and 0.5 um in the tile hold
# a few cells each.

TOP_DROP_MAPS   := doc/drop_top_vdd.png doc/drop_top_vdd_sort.png doc/drop_top_vss.png \
                   doc/drop_top_900_vdd.png doc/drop_top_900_vdd_sort.png doc/drop_top_900_vss.png
TILE_DROP_MAPS  := doc/drop_tile_vdd_sort.png doc/drop_tile_vss.png \
                   doc/drop_tile_900_vdd_sort.png doc/drop_tile_900_vss.png

.PHONY: drop-maps

drop-maps: $(TOP_DROP_MAPS) $(TILE_DROP_MAPS)

# drop_maps LEVEL RUN PICTURE-PREFIX OPTIONS: one rule for each supply
define drop_maps
doc/$(3)_%.png: $(DROP_MAP) $(2)/report.json $(if $(filter top,$(1)),flow/top/bumps.csv $(TILE_LEF))
	@mkdir -p $(DOCS_OUT)
	set -o pipefail; $(DROP_MAP_PYTHON) $(DROP_MAP) --run $(2) --net $$(shell echo $$* | tr a-z A-Z) \
	    $(4) --out $$@ | tee $(DOCS_OUT)/$(3)_$$*.log
endef

TOP_MAP_OPTIONS  := --lef $(TILE_LEF) --lef $(RAM_LEF) --bumps flow/top/bumps.csv --bin 1.5 --width 540
TILE_MAP_OPTIONS := --bin 0.5 --width 420

$(eval $(call drop_maps,top,$(TOP_SIGNOFF)_900,drop_top_900,$(TOP_MAP_OPTIONS)))
$(eval $(call drop_maps,tile,$(TILE_SIGNOFF)_900,drop_tile_900,$(TILE_MAP_OPTIONS)))
$(eval $(call drop_maps,top,$(TOP_SIGNOFF),drop_top,$(TOP_MAP_OPTIONS)))
$(eval $(call drop_maps,tile,$(TILE_SIGNOFF),drop_tile,$(TILE_MAP_OPTIONS)))
