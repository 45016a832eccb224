#------------------------------------------------------------------------------
# spares.mk  Spare cell checks and fingerprints of the base layouts
#------------------------------------------------------------------------------

SPARES_OUT      := $(BUILD)/checks/spares
SPARES_PYTHON   ?= python3
FINGERPRINT_DIR := flow/fingerprint
FINGERPRINT_PY  ?= $(PYTHON_EXE)

# Spare masters that every level must hold. The ties are counted in the
# area but not checked for reach.
SPARE_SUFFIX    := _ASAP7_75t_R
SPARE_KINDS     := INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 \
                   XOR2x1 AO21x1 BUFx6f HB1xp67 SDFHx1
SPARE_KIND_LIST  = $(addsuffix $(SPARE_SUFFIX),$(SPARE_KINDS))

# Largest distance from a register to the nearest spare of each kind (um)
SPARE_REACH_TILE := 15
SPARE_REACH_TOP  := 30

SPARE_KIT_LEFS  := $(foreach flavour,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SPARE_TOP_LEFS   = --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(BUILD)/srt_tile/views/srt_tile.lef

.PHONY: check-spares fingerprint-base check-fingerprint

#------------------------------------------------------------------------------
# Spares
#------------------------------------------------------------------------------

check-spares:
	$(call run_check,$(SPARES_OUT)/srt_tile.log,spares,$(SPARES_PYTHON) checks/check_spares.py --level srt_tile \
	    --def $(BUILD)/srt_tile/final.def $(SPARE_KIT_LEFS) --kinds "$(SPARE_KIND_LIST)" \
	    --limit $(SPARE_REACH_TILE) --utilization --report $(SPARES_OUT)/srt_tile.txt)
	$(call run_check,$(SPARES_OUT)/mersin_srt.log,spares,$(SPARES_PYTHON) checks/check_spares.py --level mersin_srt \
	    --def $(BUILD)/mersin_srt/final.def $(SPARE_KIT_LEFS) $(SPARE_TOP_LEFS) --kinds "$(SPARE_KIND_LIST)" \
	    --limit $(SPARE_REACH_TOP) --report $(SPARES_OUT)/mersin_srt.txt)

#------------------------------------------------------------------------------
# Fingerprints
#------------------------------------------------------------------------------

# Run by hand once a base is signed off, and commit the two files with it
fingerprint-base:
	@mkdir -p $(FINGERPRINT_DIR)
	@for level in srt_tile mersin_srt; do \
	    $(FINGERPRINT_PY) checks/fingerprint.py write $$level $(BUILD)/$$level/final.def \
	        $(BUILD)/$$level/final.gds $(FINGERPRINT_DIR)/$$level.txt || exit 1; \
	done

# The rebuilt base must match the committed fingerprint exactly before a
# metal-only change is laid over it. A missing file fails.
check-fingerprint:
	@mkdir -p $(SPARES_OUT)
	@status=0; \
	for level in srt_tile mersin_srt; do \
	    log=$(SPARES_OUT)/fingerprint_$$level.log; \
	    $(FINGERPRINT_PY) checks/fingerprint.py compare $$level $(BUILD)/$$level/final.def \
	        $(BUILD)/$$level/final.gds $(FINGERPRINT_DIR)/$$level.txt > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $$log || echo "see $$log"; \
	done; exit $$status
