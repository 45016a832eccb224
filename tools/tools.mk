#------------------------------------------------------------------------------
# tools.mk  Tool commands for synthesis, layout and simulation
#------------------------------------------------------------------------------

# Thread counts are pinned so that runs repeat exactly
THREADS      ?= 4

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR          := laypnr -no_splash -threads $(THREADS) -exit
SIM          := poppy sim
EQUIV        := eqcheck
EQUIV_RUN    := tools/eqcheck.sh

.PHONY: check-tools
check-tools:
	@for tool in signoff yosys verilator openroad gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present"
