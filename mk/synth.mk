#------------------------------------------------------------------------------
# synth.mk  Synthesis and equivalence of the tile and the top
#------------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth

# RTL lists come from the design descriptions
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

TILE_RTL := $(call design_files,designs/srt_tile.json)
TOP_RTL  := $(call design_files,design.json)

TILE_SDC := constraints/srt_tile.sdc constraints/srt_tile_func.sdc
TOP_SDC  := constraints/mersin_srt.sdc constraints/mersin_srt_func.sdc

.PHONY: synth synth-tile synth-top equiv-tile

synth: synth-tile synth-top

#------------------------------------------------------------------------------
# Tile
#------------------------------------------------------------------------------
synth-tile: $(SYNTH_DIR)/srt_tile/synth.v

$(SYNTH_DIR)/srt_tile/synth.v: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) designs/srt_tile.json Makefile
	@test -n "$(TILE_RTL)" || { echo "designs/srt_tile.json lists no RTL"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	grade=$(FLOW_GRADE) $(SYNTH) $(SYNTH_SCRIPT) srt_tile $(@D) $(THREADS) $(TILE_RTL) > $(SYNTH_DIR)/srt_tile.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/srt_tile.log; exit 1; }
	cat $(@D)/counts.txt

# The placed netlist is proved the same way: make equiv-tile TILE_NETLIST=...
TILE_NETLIST ?= $(SYNTH_DIR)/srt_tile/synth.v

equiv-tile: $(SYNTH_DIR)/srt_tile/synth.v
	$(EQUIV_RUN) srt_tile $(TILE_NETLIST) $(SYNTH_DIR)/srt_tile/libs.txt $(SYNTH_DIR)/srt_tile/stages \
	    $(SYNTH_DIR)/srt_tile/equiv $(THREADS) $(TILE_RTL)

#------------------------------------------------------------------------------
# Top
#------------------------------------------------------------------------------
synth-top: $(SYNTH_DIR)/mersin_srt/synth.v

$(SYNTH_DIR)/mersin_srt/synth.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) design.json Makefile
	@test -n "$(TOP_RTL)" || { echo "design.json lists no RTL"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	grade=$(FLOW_GRADE) TILE_VIEW=$(TILE_VIEWS_DIR)/srt_tile_slow.lib $(SYNTH) $(SYNTH_SCRIPT) mersin_srt $(@D) $(THREADS) $(TOP_RTL) > $(SYNTH_DIR)/mersin_srt.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/mersin_srt.log; exit 1; }
	cat $(@D)/counts.txt
