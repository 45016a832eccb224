#------------------------------------------------------------------------------
# top.mk  Top-level layout from floorplan to GDS
#------------------------------------------------------------------------------

TOP_BUILD       := $(BUILD)/mersin_srt
LANE_BUILD      := $(BUILD)/lane
TOP_FLOW        := flow/top
TOP_NETLIST     ?= $(BUILD)/synth/mersin_srt/synth.v
TOP_LAYOUT_SDC  ?= constraints/mersin_srt_func.sdc
TILE_VIEWS      ?= $(BUILD)/srt_tile/views
TILE_LEF        ?= $(TILE_VIEWS)/srt_tile.lef
TILE_LIB_SLOW   ?= $(TILE_VIEWS)/srt_tile_slow.lib
TILE_LIB_FAST   ?= $(TILE_VIEWS)/srt_tile_fast.lib

TOP_HOOKS       ?= tools/top_layout_hooks.tcl

# The router's timer takes a cell for a macro only where its Liberty says so,
# which the kit's view of the run buffer macro does not. Its timer then counts
# the macros' clock pins among the registers from whose mean clock arrival
# the port budgets count, and picks another reference register than sign-off
# does. The layout and the project's checks read a copy that names the macro.
RAM_LIB_KIT     := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
RAM_LIB         := $(BUILD)/lib/fakeram7_256x256.lib

TOP_ENV := TOP_BUILD_DIR=$(TOP_BUILD) LANE_BUILD_DIR=$(LANE_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
           TOP_SDC=$(TOP_LAYOUT_SDC) TILE_LEF=$(TILE_LEF) \
           TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) \
           TOP_LAYOUT_HOOKS=$(TOP_HOOKS) RAM_LIB=$(RAM_LIB) grade=$(FLOW_GRADE)

# The netlist and the tile's views come from other parts of the build. They
# are checksummed with each stage but never remade from here.
TOP_COMMON   := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/queries.tcl $(TOP_HOOKS)
TOP_TIMING   := $(TOP_FLOW)/libraries.tcl constraints/mersin_srt.sdc $(TOP_LAYOUT_SDC) $(RAM_LIB)
TOP_DESIGN   := $(TOP_FLOW)/read_design.tcl $(TOP_TIMING)
TOP_EXTERNAL := $(TOP_NETLIST) $(TILE_LEF) $(wildcard $(TILE_LIB_SLOW) $(TILE_LIB_FAST))

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
#                          script                           inputs beyond the common ones
top_floorplan_script    := $(TOP_FLOW)/floorplan.tcl
top_floorplan_inputs    := $(top_floorplan_script)          $(TOP_DESIGN)
top_scan_script         := $(TOP_FLOW)/scan_swap.tcl
top_scan_inputs         := $(top_scan_script)               $(TOP_BUILD)/1_floorplan.odb
top_grid_script         := $(TOP_FLOW)/grid.tcl
top_grid_inputs         := $(top_grid_script)               $(TOP_FLOW)/grid_cells.tcl \
                           $(TOP_BUILD)/1_scan.odb
top_bumps_script        := $(TOP_FLOW)/bumps.tcl
top_bumps_inputs        := $(top_bumps_script)              $(TOP_BUILD)/2_grid.odb
top_ir_estimate_script  := $(TOP_FLOW)/ir_estimate.tcl
top_ir_estimate_inputs  := $(top_ir_estimate_script)        $(TOP_BUILD)/2_grid.odb \
                           $(TOP_BUILD)/bump_points.csv $(TOP_TIMING)
top_global_script       := $(TOP_FLOW)/global.tcl
top_global_inputs       := $(top_global_script)             $(TOP_FLOW)/scan_stitch.tcl \
                           $(TOP_BUILD)/2_grid.odb $(TOP_TIMING)
top_spares_script       := $(TOP_FLOW)/spares.tcl
top_spares_inputs       := $(top_spares_script)             flow/spare_cells.tcl \
                           $(TOP_BUILD)/3_global.odb $(TOP_BUILD)/1_floorplan.odb
top_place_script        := $(TOP_FLOW)/place.tcl
top_place_inputs        := $(top_place_script)              $(TOP_BUILD)/3_spares.odb $(TOP_TIMING)
top_lane_script         := flow/lane/trial.tcl
top_lane_inputs         := $(top_lane_script)               $(TOP_FLOW)/grid_cells.tcl $(TOP_DESIGN)
top_cts_script          := $(TOP_FLOW)/cts.tcl
top_cts_inputs          := $(top_cts_script)                $(TOP_FLOW)/report_stage.tcl \
                           $(TOP_FLOW)/macro_clock.tcl $(TOP_BUILD)/3_place.odb $(TOP_TIMING)
top_route_script        := $(TOP_FLOW)/route.tcl
top_route_inputs        := $(top_route_script)              $(TOP_FLOW)/report_stage.tcl \
                           $(TOP_BUILD)/4_cts.odb $(TOP_TIMING)
top_eco_script          := $(TOP_FLOW)/eco.tcl
top_eco_inputs          := $(top_eco_script)                $(TOP_FLOW)/report_stage.tcl \
                           $(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_route.spef $(TOP_TIMING)
top_eco_env             := ECO_INPUT=6_route ECO_OUTPUT=7_eco
top_eco2_script         := $(TOP_FLOW)/eco.tcl
top_eco2_inputs         := $(top_eco2_script)               $(TOP_FLOW)/report_stage.tcl \
                           $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.spef $(TOP_TIMING)
top_eco2_env            := ECO_INPUT=7_eco ECO_OUTPUT=final
top_final_script        := $(TOP_FLOW)/final_timing.tcl
top_final_inputs        := $(top_final_script)              $(TOP_FLOW)/report_stage.tcl \
                           $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_TIMING)

# What each stage leaves behind
top_floorplan_output    := $(TOP_BUILD)/1_floorplan.odb
top_scan_output         := $(TOP_BUILD)/1_scan.odb
top_grid_output         := $(TOP_BUILD)/2_grid.odb
top_bumps_output        := $(TOP_BUILD)/bump_points.csv
top_ir_estimate_output  := $(TOP_BUILD)/ir_estimate.rpt
top_global_output       := $(TOP_BUILD)/3_global.odb
top_spares_output       := $(TOP_BUILD)/3_spares.odb
top_place_output        := $(TOP_BUILD)/3_place.odb
top_lane_output         := $(LANE_BUILD)/lane_trial.rpt
top_cts_output          := $(TOP_BUILD)/4_cts.odb
top_route_output        := $(TOP_BUILD)/6_route.odb
top_eco_output          := $(TOP_BUILD)/7_eco.odb
top_eco2_output         := $(TOP_BUILD)/final.odb
top_final_output        := $(TOP_BUILD)/final_timing.rpt

TOP_STAGES := floorplan scan grid bumps ir_estimate global spares place lane cts route eco eco2 final

.PHONY: top-floorplan top-ir-estimate top-global top-spares top-place lane-trial top-bumps top-picture top-clean \
        top-cts top-route top-eco top-final top-gds top-layout-picture top-early

top-floorplan:   $(top_floorplan_output) $(top_scan_output) $(top_grid_output) $(top_bumps_output)
top-ir-estimate: $(top_ir_estimate_output)
top-global:      $(top_global_output)
top-spares:      $(top_spares_output)
top-place:       $(top_place_output)
lane-trial:      $(top_lane_output)
top-cts:         $(top_cts_output)
top-route:       $(top_route_output)
top-eco:         $(top_eco2_output)
top-final:       $(top_final_output)
top-gds:         $(TOP_BUILD)/final.gds $(top_final_output)

# A stage's stamp holds the checksums of its inputs and is rewritten only when
# one of them changes, so a stage reruns on new content and not on a date.
define top_stamp
@mkdir -p $(@D)
@new=$@.$$$$; { sha256sum $(filter-out FORCE,$^) $(TOP_EXTERNAL); echo "grade $(FLOW_GRADE)"; } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

define top_stage
$(TOP_BUILD)/stamps/$(1).sha256: $$(top_$(1)_inputs) $$(TOP_COMMON) FORCE
	$$(top_stamp)

$$(top_$(1)_output): $(TOP_BUILD)/stamps/$(1).sha256
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top $(1): $$(top_$(1)_script)"
	@start=$$$$(date +%s); \
	$$(TOP_ENV) $$(top_$(1)_env) $$(PNR) $$(top_$(1)_script) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/$(1).log; rm -f $$(top_$(1)_output); exit 1; }; \
	echo "top $(1): $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

.PRECIOUS: $(TOP_BUILD)/%.odb $(TOP_BUILD)/%.def $(TOP_BUILD)/stamps/%.sha256

# Parasitics of a routed DEF, extracted by the open tool as sign-off does,
# for the ECO and the final timing report
TOP_EXTRACT := $(TOP_FLOW)/extract.tcl

$(TOP_BUILD)/stamps/%_spef.sha256: $(TOP_BUILD)/%.def $(TOP_EXTRACT) $(TOP_FLOW)/settings.tcl FORCE
	$(top_stamp)

$(TOP_BUILD)/%.spef: $(TOP_BUILD)/stamps/%_spef.sha256
	@echo "top extract: $*.def"
	@start=$$(date +%s); \
	TILE_LEF=$(TILE_LEF) EXTRACT_DEF=$(TOP_BUILD)/$*.def EXTRACT_SPEF=$@ \
	    openroad -no_splash -exit $(TOP_EXTRACT) > $(TOP_BUILD)/logs/extract_$*.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/extract_$*.log; rm -f $@; exit 1; }; \
	echo "top extract: $$(( $$(date +%s) - start )) s"

$(TOP_BUILD)/6_route.def: $(top_route_output)
$(TOP_BUILD)/7_eco.def: $(top_eco_output)

.SECONDARY: $(TOP_BUILD)/stamps/6_route_spef.sha256 $(TOP_BUILD)/stamps/7_eco_spef.sha256 \
            $(TOP_BUILD)/stamps/final_spef.sha256

$(RAM_LIB): $(RAM_LIB_KIT)
	@mkdir -p $(@D)
	sed '0,/^cell(fakeram7_256x256) {$$/s//&\n    is_macro_cell : true;/' $< > $@.new
	@grep -q 'is_macro_cell : true;' $@.new || { echo "no cell(fakeram7_256x256) in $<"; exit 1; }
	@mv $@.new $@

#------------------------------------------------------------------------------
# GDS of the routed top
#------------------------------------------------------------------------------

# The platform's layer map and cell layouts are read where they lie
TILE_GDS        ?= $(TILE_VIEWS)/srt_tile.gds
KLAYOUT         ?= klayout
TOP_GDS_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(TILE_LEF)
TOP_GDS_CELLS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TILE_GDS)

top_gds_inputs  := $(TOP_FLOW)/merge_gds.py $(TOP_BUILD)/final.def $(TILE_GDS)

$(TOP_BUILD)/stamps/gds.sha256: $(top_gds_inputs) FORCE
	$(top_stamp)

# The run buffer macros have no layout in the kit and stay empty cells
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds.sha256
	@echo "top gds: $(TOP_FLOW)/merge_gds.py"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -r $(TOP_FLOW)/merge_gds.py -rd def_file=$(TOP_BUILD)/final.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(TOP_GDS_LEFS)" \
	    -rd "gds_files=$(TOP_GDS_CELLS)" -rd 'allow_empty=fakeram7_.*' > $(TOP_BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }; \
	echo "top gds: $$(( $$(date +%s) - start )) s"

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(top_eco2_output)

#------------------------------------------------------------------------------
# Early sign-off on the placed DEF
#------------------------------------------------------------------------------

top-early: $(top_place_output)
	signoff run signoff/mersin_srt.toml -j $(THREADS) --early $(TOP_BUILD)/3_place.def --out $(BUILD)/so/top_early_place

#------------------------------------------------------------------------------
# Bump list and feed points kept with the sources
#------------------------------------------------------------------------------

# Run after a floorplan change. The sign-off configuration takes its feed
# points from power_sources.toml.
top-bumps: $(top_bumps_output)
	cp $(TOP_BUILD)/bumps.csv $(TOP_BUILD)/bump_points.csv $(TOP_BUILD)/power_sources.toml $(TOP_FLOW)/

#------------------------------------------------------------------------------
# Picture of the floorplan
#------------------------------------------------------------------------------

top-picture: $(top_grid_output)
	PICTURE_DEF=$(TOP_BUILD)/2_grid.def PICTURE_FILE=doc/floorplan.png TILE_LEF=$(TILE_LEF) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl

# Picture of the routed top, supply nets left out
top-layout-picture: $(top_eco2_output)
	PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_FILE=doc/top_layout.png PICTURE_WIDTH=600 TILE_LEF=$(TILE_LEF) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl

top-clean:
	rm -rf $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/stamps $(LANE_BUILD)

FORCE:
