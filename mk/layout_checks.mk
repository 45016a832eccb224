#------------------------------------------------------------------------------
# layout_checks.mk  Project checks of both layouts beyond sign-off
#------------------------------------------------------------------------------

CHECKS_OUT   := $(BUILD)/checks
LAYOUT_CHECK := openroad -no_splash -exit

# Whole sign-off runs of each level and grade, whose final netlists,
# parasitics and reports the checks read. Both grades sign off one layout.
TOP_SIGNOFF  ?= $(BUILD)/so/mersin_srt
TILE_SIGNOFF ?= $(BUILD)/so/srt_tile
GRADES       := 800 900

# Final layouts, or the placed ones until the router has run
TOP_DEF      = $(firstword $(wildcard $(TOP_BUILD)/final.def) $(TOP_BUILD)/3_place.def)
TOP_CELLS    = $(firstword $(wildcard $(TOP_BUILD)/final.v) $(TOP_BUILD)/3_place.def)
TILE_CELLS   = $(firstword $(wildcard $(TILE_BUILD)/final.v) $(TILE_BUILD)/placed.def)
UPF_NETLIST  = $(firstword $(wildcard $(TOP_SIGNOFF)/layout/final.v $(TOP_BUILD)/final.v) \
                           $(BUILD)/synth/mersin_srt/synth.v)

# Sign-off names its parasitics by the kit's corner
spef_slow    := SS
spef_fast    := FF
TOP_MODES    := func shift tiles_off
TILE_MODES   := func shift
CORNERS      := slow fast
SDC_DIR      ?= constraints
UPF_FILE     ?= upf/mersin_srt.upf

# Each check writes a log, and its own lines are repeated on the console.
# run_check: log file, first word of the check's lines, command
define run_check
@mkdir -p $(dir $(1))
@$(3) > $(1) 2>&1; status=$$?; \
grep -E '^($(2)|  |PASS|FAIL)' $(1); \
[ $$status -eq 0 ] || echo "see $(1)"; exit $$status
endef

.PHONY: check-layout check-slvt check-tile-outputs check-bus check-upf \
        check-flat-timing flat-timing-estimate check-ir-sum check-clock-slew

check-layout: check-slvt check-tile-outputs check-bus check-upf check-flat-timing check-ir-sum check-clock-slew

#------------------------------------------------------------------------------
# Threshold flavours
#------------------------------------------------------------------------------
# Leakage budget of the specification, per level
SLVT_LIMIT_PCT := 35

check-slvt:
	$(call run_check,$(CHECKS_OUT)/slvt_srt_tile.log,slvt,SLVT_LEVEL=srt_tile SLVT_SOURCE=$(TILE_CELLS) \
	    SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(LAYOUT_CHECK) checks/check_slvt.tcl)
	$(call run_check,$(CHECKS_OUT)/slvt_mersin_srt.log,slvt,SLVT_LEVEL=mersin_srt SLVT_SOURCE=$(TOP_CELLS) \
	    SLVT_LEF=$(TILE_LEF) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(LAYOUT_CHECK) checks/check_slvt.tcl)

#------------------------------------------------------------------------------
# Clamps and bus in the top
#------------------------------------------------------------------------------

check-tile-outputs:
	$(call run_check,$(CHECKS_OUT)/tile_outputs.log,tile outputs,CLAMP_DEF=$(TOP_DEF) CLAMP_TILE_LEF=$(TILE_LEF) \
	    $(LAYOUT_CHECK) checks/check_tile_outputs.tcl)

# The neighbour's budget is 4 fabric cycles, and the interface specifies 2
check-bus:
	$(call run_check,$(CHECKS_OUT)/bus.log,bus,BUS_DEF=$(TOP_DEF) BUS_TILE_LEF=$(TILE_LEF) \
	    BUS_MAX_STAGES=4 BUS_STAGES=2 $(LAYOUT_CHECK) checks/check_bus.tcl)

#------------------------------------------------------------------------------
# Power intent
#------------------------------------------------------------------------------

# The router reads the whole file; the open timer's reader refuses most of
# its commands, so it cannot stand in here. Names are checked against the
# netlist and against the nets of the flattened RTL.
UPF_RTL_NAMES := $(CHECKS_OUT)/upf/rtl_names.txt

$(UPF_RTL_NAMES): $(TOP_RTL)
	@mkdir -p $(@D)
	yosys -q -p "read_verilog -sv $(TOP_RTL); hierarchy -top mersin_srt; blackbox srt_tile; proc; flatten; \
	    tee -q -o $@.raw select -list w:*" > $(@D)/yosys.log 2>&1
	sed -e 's|^mersin_srt/||' -e 's|^\\||' $@.raw > $@
	@test -s $@

check-upf: $(UPF_RTL_NAMES)
	$(call run_check,$(CHECKS_OUT)/upf.log,upf,UPF_FILE=$(UPF_FILE) UPF_NETLIST=$(UPF_NETLIST) \
	    UPF_RTL_NAMES=$(UPF_RTL_NAMES) UPF_TILE_LEF=$(TILE_LEF) UPF_SCRATCH=$(CHECKS_OUT)/upf \
	    $(PNR) checks/check_upf.tcl)

#------------------------------------------------------------------------------
# Flat timing
#------------------------------------------------------------------------------
# Each mode and corner in a session of its own, as sign-off times them

check-flat-timing: $(RAM_LIB)
	@mkdir -p $(CHECKS_OUT)/flat
	@status=0; \
	for grade in $(GRADES); do \
	top_so=$(TOP_SIGNOFF); tile_so=$(TILE_SIGNOFF); \
	if [ $$grade = 900 ]; then top_so=$(TOP_SIGNOFF)_900; tile_so=$(TILE_SIGNOFF)_900; fi; \
	for mode in $(TOP_MODES); do for corner in $(CORNERS); do \
	    spef=$$([ $$corner = slow ] && echo $(spef_slow) || echo $(spef_fast)); \
	    log=$(CHECKS_OUT)/flat/$$grade.$$mode.$$corner.log; \
	    grade=$$grade FLAT_SDC_DIR=$(SDC_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=propagated \
	    FLAT_TOP_NETLIST=$$top_so/layout/final.v FLAT_TILE_NETLIST=$$tile_so/layout/final.v \
	    FLAT_TOP_SPEF=$$top_so/parasitics/$$spef.spef FLAT_TILE_SPEF=$$tile_so/parasitics/$$spef.spef \
	        $(PNR) checks/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -h -E '^(flat|FAIL)' $$log || echo "see $$log"; \
	done; done; done; exit $$status

# The top's layout with wires estimated from placement, and the tile's
# sign-off parasitics where they exist, before sign-off has run at both
# levels. Clocks are ideal until the top has its tree. This is an estimate
# and does not stand in for check-flat-timing.
ESTIMATE_OUT := $(CHECKS_OUT)/estimate

flat-timing-estimate:
	$(call run_check,$(ESTIMATE_OUT)/srt_tile.log,estimate,ESTIMATE_DEF=$(TILE_BUILD)/placed.def \
	    ESTIMATE_OUT=$(ESTIMATE_OUT)/srt_tile $(PNR) checks/estimate_parasitics.tcl)
	$(call run_check,$(ESTIMATE_OUT)/mersin_srt.log,estimate,ESTIMATE_DEF=$(TOP_DEF) ESTIMATE_LEF=$(TILE_LEF) \
	    ESTIMATE_OUT=$(ESTIMATE_OUT)/mersin_srt $(PNR) checks/estimate_parasitics.tcl)
	@clocks=$$(case $(TOP_DEF) in *final.def) echo propagated;; *) echo ideal;; esac); \
	status=0; \
	for mode in $(TOP_MODES); do for corner in $(CORNERS); do \
	    spef=$$([ $$corner = slow ] && echo $(spef_slow) || echo $(spef_fast)); \
	    tile_netlist=$(ESTIMATE_OUT)/srt_tile.v; tile_spef=$(ESTIMATE_OUT)/srt_tile.spef; \
	    if [ -s $(TILE_SIGNOFF)/parasitics/$$spef.spef ]; then \
	        tile_netlist=$(TILE_SIGNOFF)/layout/final.v; tile_spef=$(TILE_SIGNOFF)/parasitics/$$spef.spef; \
	    fi; \
	    log=$(ESTIMATE_OUT)/$$mode.$$corner.log; \
	    FLAT_SDC_DIR=$(SDC_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=$$clocks \
	    FLAT_TOP_NETLIST=$(ESTIMATE_OUT)/mersin_srt.v FLAT_TILE_NETLIST=$$tile_netlist \
	    FLAT_TOP_SPEF=$(ESTIMATE_OUT)/mersin_srt.spef FLAT_TILE_SPEF=$$tile_spef \
	        $(PNR) checks/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -h -E '^(flat|FAIL)' $$log | sed "s|^|estimate: |; s|\$$| (tile from $$tile_spef)|"; \
	done; done; exit $$status

#------------------------------------------------------------------------------
# Static drop of both levels
#------------------------------------------------------------------------------
# 3% at 1.25 times peak power, which is 2.4% at the workload's power
IR_SUM_LIMIT_PCT := 2.4

# Each grade's drop comes from its own workload run, at its own period
check-ir-sum:
	@status=0; \
	for grade in $(GRADES); do \
	    echo "ir: $$grade MHz grade"; \
	    suffix=$$([ $$grade = 900 ] && echo _900 || true); \
	    tclsh checks/check_ir_sum.tcl $(TOP_SIGNOFF)$$suffix/report.json $(TILE_SIGNOFF)$$suffix/report.json \
	        $(IR_SUM_LIMIT_PCT) || status=1; \
	done; exit $$status

#------------------------------------------------------------------------------
# Clock-path slew
#------------------------------------------------------------------------------
# Measured only where a constraints file sets set_max_transition -clock_path,
# at each level, mode and corner, with that level's tightest limit. The top
# is timed with the tile's views, so the tile's own tree is measured only
# under a limit in the tile's constraints.

check-clock-slew: $(RAM_LIB)
	@mkdir -p $(CHECKS_OUT)/clock_slew
	@limits=$$(tclsh checks/clock_slew_limits.tcl $(wildcard $(SDC_DIR)/*.sdc)) || exit 1; \
	if [ -z "$$limits" ]; then echo "no clock-path slew limit set"; exit 0; fi; \
	echo "$$limits" | sed 's/^/clock-path limit: /'; \
	status=0; \
	for grade in $(GRADES); do \
	suffix=$$([ $$grade = 900 ] && echo _900 || true); \
	for level in mersin_srt srt_tile; do \
	    limit=$$(echo "$$limits" | awk -v level=$$level '$$1 == level {print $$2}' | sort -g | head -1); \
	    [ -n "$$limit" ] || continue; \
	    if [ $$level = mersin_srt ]; then so=$(TOP_SIGNOFF)$$suffix; modes="$(TOP_MODES)"; else so=$(TILE_SIGNOFF)$$suffix; modes="$(TILE_MODES)"; fi; \
	    for mode in $$modes; do for corner in $(CORNERS); do \
	        spef=$$([ $$corner = slow ] && echo $(spef_slow) || echo $(spef_fast)); \
	        log=$(CHECKS_OUT)/clock_slew/$$grade.$$level.$$mode.$$corner.log; \
	        grade=$$grade SLEW_SDC_DIR=$(SDC_DIR) SLEW_LEVEL=$$level SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_LIMIT_PS=$$limit \
	        SLEW_NETLIST=$$so/layout/final.v SLEW_SPEF=$$so/parasitics/$$spef.spef \
	        SLEW_TILE_LEF=$(TILE_LEF) SLEW_TILE_LIB=$(TILE_VIEWS)/srt_tile_$$corner.lib \
	            $(PNR) checks/clock_slew.tcl > $$log 2>&1 || status=1; \
	        grep -h -E '^(clock slew|  over|FAIL)' $$log || echo "see $$log"; \
	    done; done; \
	done; done; exit $$status

#------------------------------------------------------------------------------
# The checks themselves, each on a planted bad input
#------------------------------------------------------------------------------

.PHONY: check-selftest

check-selftest: $(RAM_LIB)
	CHECK_PNR="$(LAYOUT_CHECK)" UPF_PNR="$(PNR)" FLAT_PNR="$(PNR)" SIM_RUN=$(SIM_RUN) \
	    checks/selftest.sh $(BUILD) $(CHECKS_OUT)/selftest
