#------------------------------------------------------------------------------
# change.mk  Status clear, made in metal only on the routed base
#------------------------------------------------------------------------------

CHANGE_BUILD := $(BUILD)/eco/mersin_srt
CHANGE_SYNTH := $(BUILD)/eco/synth/mersin_srt
CHANGE_FLOW  := flow/change
CHANGE_HOOKS ?= tools/change_layout_hooks.tcl
CHANGE_ENV   := $(TOP_ENV) TOP_LAYOUT_HOOKS=$(CHANGE_HOOKS) CHANGE_BASE_DIR=$(TOP_BUILD) CHANGE_DIR=$(CHANGE_BUILD)

.PHONY: change change-synth change-layout change-timing

# The rebuilt base must equal the signed-off one before anything is changed
change:
	$(MAKE) check-fingerprint
	$(MAKE) change-synth change-layout change-timing

#------------------------------------------------------------------------------
# Synthesis of the patched copy
#------------------------------------------------------------------------------

# The copy's sum changes with its content alone
change-synth:
	$(MAKE) eco-src
	$(MAKE) $(CHANGE_SYNTH)/synth.v

$(CHANGE_SYNTH)/synth.v: $(ECO_SRC)/.sum $(TOP_SDC) $(SYNTH_SCRIPT) designs/mersin_srt_eco.json \
        $(TILE_VIEWS_DIR)/srt_tile_slow.lib
	rm -rf $(@D)
	mkdir -p $(@D)
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/mersin_srt_eco.json); \
	grade=$(FLOW_GRADE) TILE_VIEW=$(TILE_VIEWS_DIR)/srt_tile_slow.lib $(SYNTH) $(SYNTH_SCRIPT) mersin_srt $(@D) $(THREADS) $$files \
	    > $(BUILD)/eco/synth/mersin_srt.log 2>&1 || { tail -20 $(BUILD)/eco/synth/mersin_srt.log; exit 1; }
	cat $(@D)/counts.txt

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------
# A stage's stamp holds the checksums of its inputs, so it reruns on new
# content alone.

define change_stamp
@mkdir -p $(@D)
@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

change_common := $(TOP_FLOW)/settings.tcl $(CHANGE_FLOW)/settings.tcl $(TILE_LEF) \
                 $(wildcard $(TILE_LIB_SLOW) $(TILE_LIB_FAST))

$(CHANGE_BUILD)/stamps/edit.sha256: $(CHANGE_FLOW)/edit.tcl flow/spare_cells.tcl $(TOP_FLOW)/queries.tcl \
        $(TOP_BUILD)/final.odb $(change_common) FORCE
	$(change_stamp)
$(CHANGE_BUILD)/stamps/route.sha256: $(CHANGE_FLOW)/route.tcl $(CHANGE_BUILD)/edited.def \
        $(CHANGE_BUILD)/changed_nets.txt $(CHANGE_HOOKS) $(change_common) FORCE
	$(change_stamp)
$(CHANGE_BUILD)/stamps/splice.sha256: $(CHANGE_FLOW)/splice.py $(CHANGE_BUILD)/edited.def \
        $(CHANGE_BUILD)/routed_scratch.def FORCE
	$(change_stamp)
# The last stage's stamp has the base's name, so that the views find in it
# the tile views that the layout was made with
$(CHANGE_BUILD)/stamps/eco.sha256: $(CHANGE_FLOW)/finish.tcl $(CHANGE_BUILD)/final.def $(change_common) FORCE
	$(change_stamp)

# One session of the router: script, log name
define change_run
@mkdir -p $(CHANGE_BUILD)/logs
@echo "change $(2): $(1)"
@start=$$(date +%s); \
$(CHANGE_ENV) $(PNR) $(1) > $(CHANGE_BUILD)/logs/$(2).log 2>&1 \
    || { tail -20 $(CHANGE_BUILD)/logs/$(2).log; exit 1; }; \
echo "change $(2): $$(( $$(date +%s) - start )) s"; \
grep -E "^change" $(CHANGE_BUILD)/logs/$(2).log || true
endef

$(CHANGE_BUILD)/edited.def: $(CHANGE_BUILD)/stamps/edit.sha256
	$(call change_run,$(CHANGE_FLOW)/edit.tcl,edit)
$(CHANGE_BUILD)/changed_nets.txt $(CHANGE_BUILD)/changed_cells.txt: $(CHANGE_BUILD)/edited.def

$(CHANGE_BUILD)/routed_scratch.def: $(CHANGE_BUILD)/stamps/route.sha256
	$(call change_run,$(CHANGE_FLOW)/route.tcl,route)

$(CHANGE_BUILD)/final.def: $(CHANGE_BUILD)/stamps/splice.sha256
	python3 $(CHANGE_FLOW)/splice.py $(CHANGE_BUILD)/edited.def $(CHANGE_BUILD)/routed_scratch.def \
	    $(CHANGE_BUILD)/changed_nets.txt $@

$(CHANGE_BUILD)/final.odb: $(CHANGE_BUILD)/stamps/eco.sha256
	$(call change_run,$(CHANGE_FLOW)/finish.tcl,finish)
$(CHANGE_BUILD)/final.v: $(CHANGE_BUILD)/final.odb

# GDS and parasitics as for the base, from the spliced DEF
$(CHANGE_BUILD)/stamps/gds.sha256: $(TOP_FLOW)/merge_gds.py $(CHANGE_BUILD)/final.def $(TILE_GDS) FORCE
	$(change_stamp)

$(CHANGE_BUILD)/final.gds: $(CHANGE_BUILD)/stamps/gds.sha256
	@echo "change gds: $(TOP_FLOW)/merge_gds.py"
	$(KLAYOUT) -zz -r $(TOP_FLOW)/merge_gds.py -rd def_file=$(CHANGE_BUILD)/final.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(TOP_GDS_LEFS)" \
	    -rd "gds_files=$(TOP_GDS_CELLS)" -rd 'allow_empty=fakeram7_.*' > $(CHANGE_BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(CHANGE_BUILD)/logs/gds.log; rm -f $@; exit 1; }

$(CHANGE_BUILD)/stamps/spef.sha256: $(TOP_EXTRACT) $(CHANGE_BUILD)/final.def $(TOP_FLOW)/settings.tcl FORCE
	$(change_stamp)

$(CHANGE_BUILD)/final.spef: $(CHANGE_BUILD)/stamps/spef.sha256
	TILE_LEF=$(TILE_LEF) EXTRACT_DEF=$(CHANGE_BUILD)/final.def EXTRACT_SPEF=$@ \
	    openroad -no_splash -exit $(TOP_EXTRACT) > $(CHANGE_BUILD)/logs/extract.log 2>&1 \
	    || { tail -20 $(CHANGE_BUILD)/logs/extract.log; rm -f $@; exit 1; }

change-layout: $(CHANGE_BUILD)/final.odb $(CHANGE_BUILD)/final.gds $(CHANGE_BUILD)/final.spef

.PRECIOUS: $(CHANGE_BUILD)/%.def $(CHANGE_BUILD)/%.odb $(CHANGE_BUILD)/stamps/%.sha256

#------------------------------------------------------------------------------
# Changed paths in both grades, base and change
#------------------------------------------------------------------------------

CHANGE_TIMING := $(foreach layout,base change,$(foreach grade,800 900,$(CHANGE_BUILD)/timing_$(layout)_$(grade).rpt))

change-timing: $(CHANGE_TIMING)

$(CHANGE_BUILD)/timing_base_%.rpt: $(CHANGE_FLOW)/timing.tcl $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_TIMING)
	$(TOP_ENV) grade=$* TIMING_DIR=$(TOP_BUILD) TIMING_REPORT=$@ $(PNR) $(CHANGE_FLOW)/timing.tcl \
	    > $(CHANGE_BUILD)/logs/timing_base_$*.log 2>&1 || { tail -20 $(CHANGE_BUILD)/logs/timing_base_$*.log; exit 1; }
	head -11 $@

$(CHANGE_BUILD)/timing_change_%.rpt: $(CHANGE_FLOW)/timing.tcl $(CHANGE_BUILD)/final.odb $(CHANGE_BUILD)/final.spef $(TOP_TIMING)
	$(TOP_ENV) grade=$* TIMING_DIR=$(CHANGE_BUILD) TIMING_REPORT=$@ $(PNR) $(CHANGE_FLOW)/timing.tcl \
	    > $(CHANGE_BUILD)/logs/timing_change_$*.log 2>&1 || { tail -20 $(CHANGE_BUILD)/logs/timing_change_$*.log; exit 1; }
	head -11 $@

#------------------------------------------------------------------------------
# Pictures
#------------------------------------------------------------------------------

.PHONY: change-pictures

# The routed top of the release, and the changed region with its spares
change-pictures: $(CHANGE_BUILD)/final.def
	PICTURE_DEF=$(CHANGE_BUILD)/final.def PICTURE_FILE=doc/top_layout.png PICTURE_WIDTH=600 TILE_LEF=$(TILE_LEF) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(CHANGE_BUILD)/logs/picture.log 2>&1
	CHANGE_DIR=$(CHANGE_BUILD) PICTURE_FILE=doc/change_region.png TILE_LEF=$(TILE_LEF) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CHANGE_FLOW)/picture.tcl >> $(CHANGE_BUILD)/logs/picture.log 2>&1
