#------------------------------------------------------------------------------
# verify.mk  Project simulations beside the sign-off testbench
#------------------------------------------------------------------------------

VERIFY_OUT  := $(BUILD)/verify
SIM_RUN     ?= tools/sim.sh
RESET_SEEDS ?= 1 2 3 4

.PHONY: verify verify-four-state verify-power-off verify-reset-random

verify: verify-four-state verify-power-off verify-reset-random

# Boot from unknown flops, control outputs known after reset
verify-four-state:
	SIM_RUN=$(SIM_RUN) checks/four_state.sh $(VERIFY_OUT)/four_state

# Tile outputs unknown while isolated, then power-up, reset and sort
verify-power-off:
	SIM_RUN=$(SIM_RUN) checks/power_off.sh $(VERIFY_OUT)/power_off

# The testbench's reset runs from random start states of the top
verify-reset-random:
	SIM_RUN=$(SIM_RUN) SEEDS="$(RESET_SEEDS)" checks/reset_random.sh $(VERIFY_OUT)/reset_random

# Shift through every chain of the routed netlists of both levels. It stands
# apart from verify, whose simulations need only the RTL, and fails while a
# netlist is missing.
SCAN_TOP_NETLIST  ?= $(BUILD)/mersin_srt/final.v
SCAN_TILE_NETLIST ?= $(BUILD)/srt_tile/final.v

.PHONY: verify-scan-shift

verify-scan-shift:
	SIM_RUN=$(SIM_RUN) checks/scan_shift.sh $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(VERIFY_OUT)/scan_shift

#------------------------------------------------------------------------------
# Proofs that three surviving mutants are equivalent
#------------------------------------------------------------------------------
# Each script passes its proofs and fails its weakened controls (run record
# Mutants). They run outside CI.

MUTANT_PROOFS := root_empty merge_flow pack_next

.PHONY: mutant-proofs

mutant-proofs:
	@for proof in $(MUTANT_PROOFS); do \
	    rm -rf $(BUILD)/formal/$$proof; mkdir -p $(BUILD)/formal; \
	    sby --prefix $(BUILD)/formal/$$proof -f tests/formal/$$proof.sby > $(BUILD)/formal/$$proof.log 2>&1 \
	        || { tail -20 $(BUILD)/formal/$$proof.log; echo "mutant-proofs: $$proof failed"; exit 1; }; \
	    echo "mutant-proofs: $$proof passes"; \
	done
