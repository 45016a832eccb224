#------------------------------------------------------------------------------
# views.mk  Hand-off views of both levels and the top model check
#------------------------------------------------------------------------------

VIEWS_OUT       := $(BUILD)/views
VIEWS_TILE      := $(VIEWS_OUT)/srt_tile
VIEWS_TOP       := $(VIEWS_OUT)/mersin_srt
VIEWS_WORK      := $(VIEWS_OUT)/work
VIEWS_FLOW      := flow/views

VIEW_CORNERS    := slow typical fast
VIEW_GRADES     := 800 900
TILE_VIEW_MODES := func shift
TOP_VIEW_MODES  := func shift tiles_off

# The final databases come from the layouts and are only read here
TOP_BUILD       ?= $(BUILD)/mersin_srt
TILE_BUILD      ?= $(BUILD)/srt_tile
TILE_VIEWS      ?= $(TILE_BUILD)/views

# The sign-off helper that the constraints source for their port delays
VIEWS_SDC_HELPER := $(sort $(shell sed -n 's/^source \([^ ]*sdc\.tcl\)$$/\1/p' \
                        constraints/mersin_srt.sdc constraints/srt_tile.sdc))

VIEWS_TOP_ENV   := TOP_BUILD_DIR=$(TOP_BUILD) TILE_LIB_SLOW=$(TILE_VIEWS)/srt_tile_slow.lib \
                   TILE_LIB_TYPICAL=$(TILE_VIEWS)/srt_tile_typical.lib TILE_LIB_FAST=$(TILE_VIEWS)/srt_tile_fast.lib
VIEWS_TILE_ENV  := TILE_BUILD=$(TILE_BUILD)

#------------------------------------------------------------------------------
# Files
#------------------------------------------------------------------------------
#                  collected from the layouts, or written here
VIEWS_TILE_FILES := $(VIEWS_TILE)/srt_tile.gds $(VIEWS_TILE)/srt_tile.lef \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_TILE)/srt_tile_$(corner).lib) \
                    $(VIEWS_TILE)/srt_tile.v $(VIEWS_TILE)/srt_tile.spef \
                    $(VIEWS_TILE)/srt_tile.pg.v \
                    $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(TILE_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                        $(VIEWS_TILE)/srt_tile_$(grade)_$(mode)_$(corner).sdc)))
VIEWS_TOP_FILES  := $(VIEWS_TOP)/mersin_srt.gds $(VIEWS_TOP)/mersin_srt.upf \
                    $(VIEWS_TOP)/mersin_srt.spef $(VIEWS_TOP)/mersin_srt.v $(VIEWS_TOP)/mersin_srt.pg.v \
                    $(VIEWS_TOP)/mersin_srt.lef \
                    $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                        $(VIEWS_TOP)/mersin_srt_$(mode)_$(corner).lib)) \
                    $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                        $(VIEWS_TOP)/mersin_srt_$(grade)_$(mode)_$(corner).sdc)))

.PHONY: views check-model

views: $(VIEWS_OUT)/manifest.txt
	@echo "views: $(words $(VIEWS_TILE_FILES)) tile and $(words $(VIEWS_TOP_FILES)) top files in $(VIEWS_OUT)"

#------------------------------------------------------------------------------
# Stamps and sessions
#------------------------------------------------------------------------------

# A stamp holds the checksums of its inputs, those named as prerequisites and
# the files of other parts of the build given as $(1), which are read but
# never remade from here. It is rewritten only when one of them changes.
define views_stamp
@mkdir -p $(@D)
@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) $(1) > $$new || { rm -f $$new; exit 1; }; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# A file of the layout must still be the one that its stamp recorded:
# stamp, checksum command, files
views_fresh = for file in $(3); do grep -qxF "$$($(2) $$file)" $(1) \
    || { echo "views: $$file has changed since $(1) was written, so remake that part of the layout first"; exit 1; }; done

# One session of the router: log name, script, variables, outputs removed
# on failure
define views_run
@mkdir -p $(VIEWS_OUT)/logs
@echo "views $(1): $(2)"
@start=$$(date +%s); \
$(3) $(PNR) $(2) > $(VIEWS_OUT)/logs/$(1).log 2>&1 \
    || { tail -20 $(VIEWS_OUT)/logs/$(1).log; rm -f $(4); exit 1; }; \
grep -h "^views:" $(VIEWS_OUT)/logs/$(1).log; \
echo "views $(1): $$(( $$(date +%s) - start )) s"
endef

#------------------------------------------------------------------------------
# Collected views
#------------------------------------------------------------------------------

views_collect_sources := $(TILE_VIEWS)/srt_tile.gds $(TILE_VIEWS)/srt_tile.lef \
                         $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/srt_tile_$(corner).lib) \
                         $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef $(TOP_BUILD)/final.gds

# The views of each level must come from its final layout: the tile's GDS
# and timing models from its final DEF and database, and the top's layout and
# GDS from the tile views collected here
$(VIEWS_OUT)/stamps/collect.sha256: upf/mersin_srt.upf FORCE
	@$(call views_fresh,$(TILE_BUILD)/stamps/gds.md5,md5sum,$(TILE_BUILD)/final.def)
	@$(foreach corner,$(VIEW_CORNERS),\
	    $(call views_fresh,$(TILE_BUILD)/stamps/views_$(corner).md5,md5sum,$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef);) true
	@$(call views_fresh,$(TOP_BUILD)/stamps/eco2.sha256,sha256sum,$(TILE_VIEWS)/srt_tile.lef \
	    $(TILE_VIEWS)/srt_tile_slow.lib $(TILE_VIEWS)/srt_tile_fast.lib)
	@$(call views_fresh,$(TOP_BUILD)/stamps/gds.sha256,sha256sum,$(TOP_BUILD)/final.def $(TILE_VIEWS)/srt_tile.gds)
	@cmp -s $(TILE_BUILD)/final.gds $(TILE_VIEWS)/srt_tile.gds \
	    || { echo "views: $(TILE_VIEWS)/srt_tile.gds is not the tile's final.gds"; exit 1; }
	$(call views_stamp,$(views_collect_sources))

# collect SOURCE TARGET
define views_collect
$(2): $(VIEWS_OUT)/stamps/collect.sha256
	@mkdir -p $$(@D)
	cp $(1) $$@.new
	@mv $$@.new $$@
endef

$(eval $(call views_collect,$(TILE_VIEWS)/srt_tile.gds,$(VIEWS_TILE)/srt_tile.gds))
$(eval $(call views_collect,$(TILE_VIEWS)/srt_tile.lef,$(VIEWS_TILE)/srt_tile.lef))
$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call views_collect,$(TILE_VIEWS)/srt_tile_$(corner).lib,$(VIEWS_TILE)/srt_tile_$(corner).lib)))
$(eval $(call views_collect,$(TILE_BUILD)/final.v,$(VIEWS_TILE)/srt_tile.v))
$(eval $(call views_collect,$(TILE_BUILD)/final.spef,$(VIEWS_TILE)/srt_tile.spef))
$(eval $(call views_collect,$(TOP_BUILD)/final.gds,$(VIEWS_TOP)/mersin_srt.gds))
$(eval $(call views_collect,upf/mersin_srt.upf,$(VIEWS_TOP)/mersin_srt.upf))

#------------------------------------------------------------------------------
# Tile netlist with supply pins and mode constraints
#------------------------------------------------------------------------------

views_tile_scripts := $(VIEWS_FLOW)/load.tcl flow/tile/settings.tcl

$(VIEWS_OUT)/stamps/tile_netlist.sha256: $(VIEWS_FLOW)/tile_netlist.tcl $(views_tile_scripts) FORCE
	$(call views_stamp,$(TILE_BUILD)/final.odb)

$(VIEWS_TILE)/srt_tile.pg.v: $(VIEWS_OUT)/stamps/tile_netlist.sha256
	@mkdir -p $(@D)
	$(call views_run,tile_netlist,$(VIEWS_FLOW)/tile_netlist.tcl,\
	    $(VIEWS_TILE_ENV) VIEW_LEVEL=srt_tile VIEW_CORNER=slow VIEW_NETLIST=$@,$@)

# tile_constraints MODE CORNER GRADE
define tile_constraints
$(VIEWS_OUT)/stamps/tile_$(3)_$(1)_$(2).sha256: $(VIEWS_FLOW)/constraints.tcl $(views_tile_scripts) \
        constraints/srt_tile.sdc constraints/srt_tile_$(1).sdc $(VIEWS_TILE)/srt_tile.spef FORCE
	$$(call views_stamp,$(TILE_BUILD)/final.odb $(VIEWS_SDC_HELPER))

$(VIEWS_TILE)/srt_tile_$(3)_$(1)_$(2).sdc: $(VIEWS_OUT)/stamps/tile_$(3)_$(1)_$(2).sha256
	@mkdir -p $(VIEWS_WORK)
	$$(call views_run,tile_$(3)_$(1)_$(2),$(VIEWS_FLOW)/constraints.tcl,\
	    $(VIEWS_TILE_ENV) VIEW_LEVEL=srt_tile VIEW_CORNER=$(2) VIEW_MODE=$(1) grade=$(3) \
	    VIEW_SPEF=$(VIEWS_TILE)/srt_tile.spef VIEW_SDC=$$@ VIEW_SDC_RAW=$(VIEWS_WORK)/srt_tile_$(3)_$(1)_$(2).raw.sdc,$$@)
endef

$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(TILE_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call tile_constraints,$(mode),$(corner),$(grade))))))

#------------------------------------------------------------------------------
# Top parasitics, netlists and abstract
#------------------------------------------------------------------------------

views_top_scripts := $(VIEWS_FLOW)/load.tcl flow/top/settings.tcl flow/top/libraries.tcl

$(VIEWS_OUT)/stamps/top_layout.sha256: $(VIEWS_FLOW)/top_layout.tcl $(views_top_scripts) FORCE
	$(call views_stamp,$(TOP_BUILD)/final.odb $(TILE_VIEWS)/srt_tile_slow.lib)

$(VIEWS_TOP)/mersin_srt.spef: $(VIEWS_OUT)/stamps/top_layout.sha256
	$(call views_run,top_layout,$(VIEWS_FLOW)/top_layout.tcl,\
	    $(VIEWS_TOP_ENV) VIEW_LEVEL=mersin_srt VIEW_CORNER=slow VIEW_DIR=$(VIEWS_TOP),\
	    $(VIEWS_TOP)/mersin_srt.spef $(VIEWS_TOP)/mersin_srt.v $(VIEWS_TOP)/mersin_srt.pg.v $(VIEWS_TOP)/mersin_srt.lef)

$(VIEWS_TOP)/mersin_srt.v $(VIEWS_TOP)/mersin_srt.pg.v $(VIEWS_TOP)/mersin_srt.lef: $(VIEWS_TOP)/mersin_srt.spef

#------------------------------------------------------------------------------
# Top constraints and timing models
#------------------------------------------------------------------------------
# The constraints of each grade, mode and corner have the port delays as
# numbers. The timing models hold arcs alone, which the clock's period does
# not move, so one model of each mode and corner serves both grades. It is
# written from the layout grade's numbers without driving cells, in a session
# of its own.

# top_constraints MODE CORNER GRADE
define top_constraints
$(VIEWS_OUT)/stamps/top_$(3)_$(1)_$(2).sha256: $(VIEWS_FLOW)/constraints.tcl $(views_top_scripts) \
        constraints/mersin_srt.sdc constraints/mersin_srt_$(1).sdc $(VIEWS_TOP)/mersin_srt.spef FORCE
	$$(call views_stamp,$(TOP_BUILD)/final.odb $(TILE_VIEWS)/srt_tile_$(2).lib $(VIEWS_SDC_HELPER))

$(VIEWS_TOP)/mersin_srt_$(3)_$(1)_$(2).sdc: $(VIEWS_OUT)/stamps/top_$(3)_$(1)_$(2).sha256
	@mkdir -p $(VIEWS_WORK)
	$$(call views_run,top_$(3)_$(1)_$(2)_constraints,$(VIEWS_FLOW)/constraints.tcl,\
	    $(VIEWS_TOP_ENV) VIEW_LEVEL=mersin_srt VIEW_CORNER=$(2) VIEW_MODE=$(1) grade=$(3) \
	    VIEW_SPEF=$(VIEWS_TOP)/mersin_srt.spef VIEW_SDC=$$@ \
	    VIEW_SDC_RAW=$(VIEWS_WORK)/mersin_srt_$(3)_$(1)_$(2).raw.sdc \
	    VIEW_MODEL_SDC=$(VIEWS_WORK)/mersin_srt_$(3)_$(1)_$(2).model.sdc,\
	    $$@)
endef

# top_model MODE CORNER
define top_model
$(VIEWS_TOP)/mersin_srt_$(1)_$(2).lib: $(VIEWS_TOP)/mersin_srt_$(FLOW_GRADE)_$(1)_$(2).sdc $(VIEWS_FLOW)/model.tcl
	$$(call views_run,top_$(1)_$(2)_model,$(VIEWS_FLOW)/model.tcl,\
	    $(VIEWS_TOP_ENV) VIEW_LEVEL=mersin_srt VIEW_CORNER=$(2) VIEW_MODE=$(1) grade=$(FLOW_GRADE) \
	    VIEW_SPEF=$(VIEWS_TOP)/mersin_srt.spef VIEW_MODEL_SDC=$(VIEWS_WORK)/mersin_srt_$(FLOW_GRADE)_$(1)_$(2).model.sdc \
	    VIEW_LIB=$$@,\
	    $$@)
endef

$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call top_constraints,$(mode),$(corner),$(grade))))))
$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call top_model,$(mode),$(corner)))))

#------------------------------------------------------------------------------
# Modes and manifest
#------------------------------------------------------------------------------

# The models of each corner compared mode against mode at the boundary
$(VIEWS_OUT)/modes.txt: $(VIEWS_FLOW)/compare_modes.py $(filter %.lib,$(VIEWS_TOP_FILES))
	python3 $(VIEWS_FLOW)/compare_modes.py $(VIEWS_TOP) mersin_srt "$(TOP_VIEW_MODES)" "$(VIEW_CORNERS)" > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(VIEWS_OUT)/manifest.txt: $(VIEWS_TILE_FILES) $(VIEWS_TOP_FILES) $(VIEWS_OUT)/modes.txt
	@{ echo "# manifest.txt  Generated by make views (mk/views.mk)"; \
	   echo "# Views by level, with bytes and sha256"; \
	   cd $(VIEWS_OUT) && for file in $(patsubst $(VIEWS_OUT)/%,%,$(VIEWS_TILE_FILES) $(VIEWS_TOP_FILES)); do \
	       printf "%-44s %11d  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	   done; } > $@.new
	@{ echo "# The kit has no layout of fakeram7_256x256, so mersin_srt.gds holds the six run buffer"; \
	   echo "# macros as empty cells. The kit has one set of extraction rules, so each SPEF serves"; \
	   echo "# every corner."; \
	   echo "# Inputs, with sha256"; \
	   cat $(VIEWS_OUT)/stamps/*.sha256 | sort -u -k2; } >> $@.new
	@mv $@.new $@

FORCE:

#------------------------------------------------------------------------------
# Own check of the top's timing models
#------------------------------------------------------------------------------
# Every boundary slack of the top, timed with each model and with the routed
# netlist and its parasitics, must agree within the tolerance. The model sees
# a lumped load at each port where the netlist has the extracted port wire,
# which on the 160 um M7 wires of the bus moves slacks by up to 3 ps. 5 ps,
# half a percent of the fabric period, leaves room for that, while a wrong arc
# moves slacks by tens of ps.
MODEL_TOLERANCE_PS := 5
MODEL_OUT          := $(VIEWS_OUT)/check

# The self-test plants its bad model against the same tolerance
export MODEL_TOLERANCE_PS

check-model: $(RAM_LIB)
	@mkdir -p $(MODEL_OUT)
	@status=0; \
	for grade in $(VIEW_GRADES); do for mode in $(TOP_VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    out=$(MODEL_OUT)/$$grade.$$mode.$$corner; \
	    for side in netlist model; do \
	        MODEL_SIDE=$$side MODEL_MODE=$$mode MODEL_CORNER=$$corner \
	        MODEL_SDC=$(VIEWS_TOP)/mersin_srt_$${grade}_$${mode}_$$corner.sdc MODEL_NETLIST=$(VIEWS_TOP)/mersin_srt.v \
	        MODEL_SPEF=$(VIEWS_TOP)/mersin_srt.spef MODEL_TILE_LEF=$(VIEWS_TILE)/srt_tile.lef \
	        MODEL_TILE_LIB=$(VIEWS_TILE)/srt_tile_$$corner.lib MODEL_LEF=$(VIEWS_TOP)/mersin_srt.lef \
	        MODEL_LIB=$(VIEWS_TOP)/mersin_srt_$${mode}_$$corner.lib MODEL_TABLE=$$out.$$side.tsv \
	            $(PNR) checks/check_model.tcl > $$out.$$side.log 2>&1 \
	            || { status=1; grep -h "^FAIL" $$out.$$side.log || echo "see $$out.$$side.log"; }; \
	    done; \
	    tclsh checks/check_model_sum.tcl "$$grade MHz $$mode $$corner" $$out.netlist.tsv $$out.model.tsv \
	        $(MODEL_TOLERANCE_PS) || status=1; \
	done; done; done; exit $$status
