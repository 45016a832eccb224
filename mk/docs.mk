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
# One map a level and supply, from the last whole sign-off run of the level.
# Bins of 1.5 um in the top and 0.5 um in the tile hold a few cells each.

TOP_DROP_MAPS   := doc/drop_top_vdd.png doc/drop_top_vdd_sort.png doc/drop_top_vss.png
TILE_DROP_MAPS  := doc/drop_tile_vdd_sort.png doc/drop_tile_vss.png

.PHONY: drop-maps

drop-maps: $(TOP_DROP_MAPS) $(TILE_DROP_MAPS)

$(TOP_DROP_MAPS): doc/drop_top_%.png: $(DROP_MAP) $(TOP_SIGNOFF)/report.json flow/top/bumps.csv $(TILE_LEF)
	@mkdir -p $(DOCS_OUT)
	set -o pipefail; $(DROP_MAP_PYTHON) $(DROP_MAP) --run $(TOP_SIGNOFF) --net $(shell echo $* | tr a-z A-Z) \
	    --lef $(TILE_LEF) --lef $(RAM_LEF) --bumps flow/top/bumps.csv --bin 1.5 --width 540 --out $@ \
	    | tee $(DOCS_OUT)/drop_top_$*.log

$(TILE_DROP_MAPS): doc/drop_tile_%.png: $(DROP_MAP) $(TILE_SIGNOFF)/report.json
	@mkdir -p $(DOCS_OUT)
	set -o pipefail; $(DROP_MAP_PYTHON) $(DROP_MAP) --run $(TILE_SIGNOFF) --net $(shell echo $* | tr a-z A-Z) \
	    --bin 0.5 --width 420 --out $@ \
	    | tee $(DOCS_OUT)/drop_tile_$*.log
