#------------------------------------------------------------------------------
# power.mk  Load rates and power tables of the top's register banks
#------------------------------------------------------------------------------

POWER_OUT  := $(BUILD)/power

# RTL of release 1.2 with the status clear, the last one without the top's
# clock gates, on which the bank harness runs
POWER_BASE ?= d091c9b

# Folder of a release 1.2 build (make signoff of commit f1c70c4), whose
# top runs give the power before the gates
BEFORE_BUILD ?=

.PHONY: power-rates power-tables

power-rates: $(POWER_OUT)/bank_rates.log $(POWER_OUT)/gate_rates.log

# Bank load rates on the RTL before the gates, from the workload run
$(POWER_OUT)/bank_rates.log: checks/bank_rates_tb.sv
	rm -rf $(POWER_OUT)/base
	mkdir -p $(POWER_OUT)/base
	git archive $(POWER_BASE) rtl model tb design.json | tar -x -C $(POWER_OUT)/base
	{ echo $(POWER_OUT)/base/model/fakeram7_256x256.v; echo $(POWER_OUT)/base/model/asap7_icg.v; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	      $(POWER_OUT)/base/design.json | sed 's|^|$(POWER_OUT)/base/|'; \
	  echo checks/bank_rates_tb.sv; } > $(POWER_OUT)/bank_rates.f
	$(SIM_RUN) -s 1 bank_rates_tb $(POWER_OUT)/bank_rates.f $@.new +test=workload +period_ns=1.25
	grep -q '^RATES DONE' $@.new || { echo "power-rates: no RATES DONE line in $@.new"; exit 1; }
	mv $@.new $@

# Gate enable rates on the present RTL
$(POWER_OUT)/gate_rates.log: checks/gate_rates_tb.sv $(TOP_RTL) tb/srt_tb.sv model/srt_model.sv
	mkdir -p $(POWER_OUT)
	{ echo model/fakeram7_256x256.v; echo model/asap7_icg.v; echo model/asap7_and.v; \
	  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	  echo checks/gate_rates_tb.sv; } > $(POWER_OUT)/gate_rates.f
	$(SIM_RUN) -s 1 gate_rates_tb $(POWER_OUT)/gate_rates.f $@.new +test=workload +period_ns=1.25
	grep -q '^GATES DONE' $@.new || { echo "power-rates: no GATES DONE line in $@.new"; exit 1; }
	mv $@.new $@

# Tables of the run record Power recovery, from the two top runs of each
# build, written into runs/power
POWER_TABLES := runs/power

power-tables: power-rates
	@[ -n "$(BEFORE_BUILD)" ] || { echo "power-tables: BEFORE_BUILD names no release 1.2 build"; exit 1; }
	@mkdir -p $(POWER_TABLES)
	@for grade in 800 900; do \
	    run=mersin_srt; [ $$grade = 900 ] && run=mersin_srt_900; \
	    python3 runs/bank_table.py $(BEFORE_BUILD)/so/$$run/power/instances.tsv $(BEFORE_BUILD)/mersin_srt/final.v \
	        $(POWER_OUT)/bank_rates.log > $(POWER_TABLES)/banks_before_$$grade.rst || exit 1; \
	    python3 runs/unit_power.py $(BEFORE_BUILD)/so/$$run/power/instances.tsv $(BEFORE_BUILD)/mersin_srt/final.v \
	        > $(POWER_TABLES)/units_before_$$grade.rst || exit 1; \
	    python3 runs/unit_power.py $(BUILD)/so/$$run/power/instances.tsv $(BUILD)/mersin_srt/final.v \
	        > $(POWER_TABLES)/units_after_$$grade.rst || exit 1; \
	    python3 runs/gated_banks.py $(BUILD)/so/$$run/power/instances.tsv $(BUILD)/mersin_srt/final.v \
	        $(BUILD)/mersin_srt/final.def $(POWER_OUT)/gate_rates.log > $(POWER_TABLES)/gates_after_$$grade.rst || exit 1; \
	done
	@ls $(POWER_TABLES)/*.rst
