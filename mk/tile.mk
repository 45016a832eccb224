#------------------------------------------------------------------------------
# tile.mk  Sort tile layout through placement
#------------------------------------------------------------------------------

TILE_BUILD      := $(BUILD)/srt_tile
TILE_FLOW       := flow/tile
TILE_NETLIST    ?= $(BUILD)/synth/srt_tile/synth.v
TILE_LAYOUT_SDC ?= constraints/srt_tile_func.sdc

TILE_COMMON := $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/load.tcl $(TILE_FLOW)/save.tcl \
               constraints/srt_tile.sdc $(TILE_LAYOUT_SDC)

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own .odb
# and .def under $(TILE_BUILD).
#                       script                        inputs beyond the common ones
tile_floorplan_script := $(TILE_FLOW)/floorplan.tcl
tile_floorplan_inputs := $(tile_floorplan_script)     $(TILE_NETLIST)
tile_scan_script      := $(TILE_FLOW)/scan_swap.tcl
tile_scan_inputs      := $(tile_scan_script)          $(TILE_BUILD)/floorplan.odb
tile_grid_script      := $(TILE_FLOW)/grid.tcl
tile_grid_inputs      := $(tile_grid_script)          $(TILE_BUILD)/scan.odb
tile_placed_script    := $(TILE_FLOW)/place.tcl
tile_placed_inputs    := $(tile_placed_script)        $(TILE_BUILD)/grid.odb \
                         $(TILE_FLOW)/scan_stitch.tcl $(TILE_FLOW)/report_timing.tcl

.PHONY: tile-floorplan tile-scan tile-grid tile-place tile-early tile-clean

tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-scan:      $(TILE_BUILD)/scan.odb
tile-grid:      $(TILE_BUILD)/grid.odb
tile-place:     $(TILE_BUILD)/placed.odb

# A stage's stamp lists the checksums of its inputs. It is rewritten only
# when one of them changes, so a stage reruns on new content, not on a
# newer date alone.
define tile_stamp
@mkdir -p $(@D)
@new=$@.$$$$; md5sum $(filter-out FORCE,$^) > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(TILE_BUILD)/stamps/floorplan.md5: $(tile_floorplan_inputs) $(TILE_COMMON) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/scan.md5:      $(tile_scan_inputs)      $(TILE_COMMON) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/grid.md5:      $(tile_grid_inputs)      $(TILE_COMMON) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/placed.md5:    $(tile_placed_inputs)    $(TILE_COMMON) FORCE
	$(tile_stamp)

$(TILE_BUILD)/%.odb: $(TILE_BUILD)/stamps/%.md5
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@echo "tile $*: $(tile_$*_script)"
	@start=$$(date +%s); \
	TILE_BUILD=$(TILE_BUILD) TILE_NETLIST=$(TILE_NETLIST) LAYOUT_SDC=$(TILE_LAYOUT_SDC) \
	    $(PNR) $(tile_$*_script) > $(TILE_BUILD)/logs/$*.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/logs/$*.log; exit 1; }; \
	echo "tile $*: $$(( $$(date +%s) - start )) s"; \
	grep -E "^(floorplan|scan|grid|report|wns|tns|worst slack|Design area)" $(TILE_BUILD)/logs/$*.log || true

$(TILE_BUILD)/placed.def $(TILE_BUILD)/views/srt_tile.lef: $(TILE_BUILD)/placed.odb

.PRECIOUS: $(TILE_BUILD)/%.odb

#------------------------------------------------------------------------------
# Early sign-off
#------------------------------------------------------------------------------

tile-early: $(TILE_BUILD)/placed.def
	signoff run signoff/srt_tile.toml -j $(THREADS) --early $(TILE_BUILD)/placed.def --out $(BUILD)/so/tile_early

tile-clean:
	rm -rf $(TILE_BUILD)/*.odb $(TILE_BUILD)/*.def $(TILE_BUILD)/stamps $(TILE_BUILD)/views

FORCE:
