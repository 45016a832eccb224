#------------------------------------------------------------------------------
# spares.mk  Spare cell checks and layout fingerprints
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

# Written by hand once a layout is signed off, and committed with it. One
# level can be written alone (FINGERPRINT_LEVELS=mersin_srt).
FINGERPRINT_LEVELS ?= srt_tile mersin_srt

fingerprint-base:
	@[ -n "$(strip $(FINGERPRINT_LEVELS))" ] || { echo "fingerprint-base: no level in FINGERPRINT_LEVELS"; exit 1; }
	@mkdir -p $(FINGERPRINT_DIR)
	@for level in $(FINGERPRINT_LEVELS); do \
	    $(FINGERPRINT_PY) checks/fingerprint.py write $$level $(BUILD)/$$level/final.def \
	        $(BUILD)/$$level/final.gds $(FINGERPRINT_DIR)/$$level.txt || exit 1; \
	done

# A layout rebuilt from the committed files must match its fingerprint
# exactly before it is signed off. A missing file fails.
check-fingerprint:
	@[ -n "$(strip $(FINGERPRINT_LEVELS))" ] || { echo "check-fingerprint: no level in FINGERPRINT_LEVELS"; exit 1; }
	@mkdir -p $(SPARES_OUT)
	@status=0; \
	for level in $(FINGERPRINT_LEVELS); do \
	    log=$(SPARES_OUT)/fingerprint_$$level.log; \
	    $(FINGERPRINT_PY) checks/fingerprint.py compare $$level $(BUILD)/$$level/final.def \
	        $(BUILD)/$$level/final.gds $(FINGERPRINT_DIR)/$$level.txt > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $$log || { status=1; echo "see $$log"; }; \
	done; exit $$status
