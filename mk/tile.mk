#------------------------------------------------------------------------------
# tile.mk  Sort tile layout, GDS and views
#------------------------------------------------------------------------------

TILE_BUILD      := $(BUILD)/srt_tile
TILE_FLOW       := flow/tile
TILE_NETLIST    ?= $(BUILD)/synth/srt_tile/synth.v
TILE_LAYOUT_SDC ?= constraints/srt_tile_func.sdc

TILE_COMMON := $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/load.tcl $(TILE_FLOW)/save.tcl \
               constraints/srt_tile.sdc $(TILE_LAYOUT_SDC)

# Hand-off views, one timing model for each corner
TILE_VIEWS_DIR  := $(TILE_BUILD)/views
TILE_CORNERS    := slow typical fast
TILE_VIEW_FILES := $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS_DIR)/srt_tile_$(corner).lib) \
                   $(TILE_VIEWS_DIR)/srt_tile.lef $(TILE_VIEWS_DIR)/srt_tile.v \
                   $(TILE_VIEWS_DIR)/srt_tile.gds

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
tile_global_script    := $(TILE_FLOW)/global.tcl
tile_global_inputs    := $(tile_global_script)        $(TILE_BUILD)/grid.odb \
                         $(TILE_FLOW)/scan_stitch.tcl
tile_spares_script    := $(TILE_FLOW)/spares.tcl
tile_spares_inputs    := $(tile_spares_script)        $(TILE_BUILD)/global.odb \
                         flow/spare_cells.tcl
tile_placed_script    := $(TILE_FLOW)/place.tcl
tile_placed_inputs    := $(tile_placed_script)        $(TILE_BUILD)/spares.odb \
                         $(TILE_FLOW)/report_timing.tcl $(TILE_FLOW)/stage_checks.tcl
tile_cts_script       := $(TILE_FLOW)/cts.tcl
tile_cts_inputs       := $(tile_cts_script)           $(TILE_BUILD)/placed.odb \
                         $(TILE_FLOW)/report_timing.tcl
tile_route_script     := $(TILE_FLOW)/route.tcl
tile_route_inputs     := $(tile_route_script)         $(TILE_BUILD)/cts.odb \
                         $(TILE_FLOW)/report_timing.tcl $(TILE_FLOW)/stage_checks.tcl

.PHONY: tile-floorplan tile-scan tile-grid tile-global tile-spares tile-place tile-cts tile-route tile-gds tile-views \
        tile-picture tile tile-early tile-clean

tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-scan:      $(TILE_BUILD)/scan.odb
tile-grid:      $(TILE_BUILD)/grid.odb
tile-global:    $(TILE_BUILD)/global.odb
tile-spares:    $(TILE_BUILD)/spares.odb
tile-place:     $(TILE_BUILD)/placed.odb
tile-cts:       $(TILE_BUILD)/cts.odb
tile-route:     $(TILE_BUILD)/route.odb
tile-gds:       $(TILE_BUILD)/final.gds
tile-views:     $(TILE_VIEW_FILES)
tile:           tile-gds tile-views

# A stage's stamp lists the checksums of its inputs. It is rewritten only
# when one of them changes, so a stage reruns on new content, not on a
# newer date alone.
define tile_stamp
@mkdir -p $(@D)
@new=$@.$$$$; { md5sum $(filter-out FORCE,$^); echo "grade $(FLOW_GRADE)"; } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(TILE_BUILD)/stamps/floorplan.md5: $(tile_floorplan_inputs) $(TILE_COMMON) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/scan.md5:      $(tile_scan_inputs)      $(TILE_COMMON) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/grid.md5:      $(tile_grid_inputs)      $(TILE_COMMON) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/global.md5:    $(tile_global_inputs)    $(TILE_COMMON) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/spares.md5:    $(tile_spares_inputs)    $(TILE_COMMON) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/placed.md5:    $(tile_placed_inputs)    $(TILE_COMMON) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/cts.md5:       $(tile_cts_inputs)       $(TILE_COMMON) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/route.md5:     $(tile_route_inputs)     $(TILE_COMMON) FORCE
	$(tile_stamp)

# One layout session: script, log name, then extra variables
define tile_run
@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
@echo "tile $(2): $(1)"
@start=$$(date +%s); \
TILE_BUILD=$(TILE_BUILD) TILE_NETLIST=$(TILE_NETLIST) LAYOUT_SDC=$(TILE_LAYOUT_SDC) grade=$(FLOW_GRADE) $(3) \
    $(PNR) $(1) > $(TILE_BUILD)/logs/$(2).log 2>&1 \
    || { tail -20 $(TILE_BUILD)/logs/$(2).log; exit 1; }; \
echo "tile $(2): $$(( $$(date +%s) - start )) s"; \
grep -E "^(floorplan|scan|grid|spares|check|report|route|corner|cells|views|wns|tns|worst slack|Design area)" \
    $(TILE_BUILD)/logs/$(2).log || true
endef

$(TILE_BUILD)/%.odb: $(TILE_BUILD)/stamps/%.md5
	$(call tile_run,$(tile_$*_script),$*)

$(TILE_BUILD)/placed.def $(TILE_BUILD)/placed.v $(TILE_BUILD)/placed.lef: $(TILE_BUILD)/placed.odb
$(TILE_BUILD)/route.def $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def \
    $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef: $(TILE_BUILD)/route.odb

.PRECIOUS: $(TILE_BUILD)/%.odb

#------------------------------------------------------------------------------
# GDS
#------------------------------------------------------------------------------
# KLayout streams the routed DEF with the kit's cell layouts, which it reads
# from the platform at run time.

TILE_GDS_SCRIPT := $(TILE_FLOW)/gds.py
KLAYOUT_PYTHON  ?= $(PYTHON_EXE)

$(TILE_BUILD)/stamps/gds.md5: $(TILE_GDS_SCRIPT) $(TILE_BUILD)/final.def FORCE
	$(tile_stamp)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/stamps/gds.md5
	@echo "tile gds: $(TILE_GDS_SCRIPT)"
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) $(TILE_GDS_SCRIPT) $(TILE_BUILD)/final.def $@ \
	    > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/gds.log; exit 1; }; \
	echo "tile gds: $$(( $$(date +%s) - start )) s"; \
	grep -E "^gds" $(TILE_BUILD)/logs/gds.log || true

#------------------------------------------------------------------------------
# Views for the top
#------------------------------------------------------------------------------
# Each timing model comes from a session with its corner alone loaded.

tile_views_inputs := $(TILE_FLOW)/views.tcl $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef

$(TILE_BUILD)/stamps/views_%.md5: $(tile_views_inputs) $(TILE_COMMON) FORCE
	$(tile_stamp)

$(TILE_VIEWS_DIR)/srt_tile_%.lib: $(TILE_BUILD)/stamps/views_%.md5
	$(call tile_run,$(TILE_FLOW)/views.tcl,views_$*,VIEW_CORNER=$*)

$(TILE_VIEWS_DIR)/srt_tile.lef: $(TILE_VIEWS_DIR)/srt_tile_slow.lib

$(TILE_VIEWS_DIR)/srt_tile.v: $(TILE_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(TILE_VIEWS_DIR)/srt_tile.gds: $(TILE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

.PRECIOUS: $(TILE_VIEWS_DIR)/srt_tile_%.lib $(TILE_BUILD)/stamps/views_%.md5

#------------------------------------------------------------------------------
# Picture
#------------------------------------------------------------------------------

TILE_PICTURE := doc/tile_layout.png

tile-picture: $(TILE_BUILD)/final.def $(TILE_FLOW)/picture.tcl
	TILE_BUILD=$(TILE_BUILD) PICTURE_DEF=$(TILE_BUILD)/final.def PICTURE=$(TILE_PICTURE) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TILE_FLOW)/picture.tcl \
	    > $(TILE_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/picture.log; exit 1; }

#------------------------------------------------------------------------------
# Early sign-off
#------------------------------------------------------------------------------

tile-early: $(TILE_BUILD)/placed.def
	signoff run signoff/srt_tile.toml -j $(THREADS) --early $(TILE_BUILD)/placed.def --out $(BUILD)/so/tile_early

tile-clean:
	rm -rf $(TILE_BUILD)/*.odb $(TILE_BUILD)/*.def $(TILE_BUILD)/*.v $(TILE_BUILD)/*.gds \
	    $(TILE_BUILD)/*.spef $(TILE_BUILD)/stamps $(TILE_BUILD)/views

FORCE:
