#------------------------------------------------------------------------------
# eco.mk  Patched sources of the status-clear change
#------------------------------------------------------------------------------

ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_BASE    := $(sort $(wildcard rtl/*.v model/*.v model/*.sv tb/*.sv))

.PHONY: eco-src ci-function-eco

# The copy is made again only when a patch or a released source changes its
# content, so a touched file or a fresh checkout does not restart the
# function checks. The sum of every input is kept beside the copy.
eco-src:
	@mkdir -p $(BUILD)/eco
	@sum=$$(sha256sum $(ECO_PATCHES) $(ECO_BASE) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_SRC)/.sum ] && [ "$$(cat $(ECO_SRC)/.sum)" = "$$sum" ]; then \
	    echo "eco-src: $(ECO_SRC) is up to date"; \
	    exit 0; \
	fi; \
	rm -rf $(ECO_SRC).new; \
	mkdir -p $(ECO_SRC).new; \
	cp -r rtl model tb $(ECO_SRC).new/; \
	for eco_patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$eco_patch \
	        || { echo "eco-src: $$eco_patch does not apply"; rm -rf $(ECO_SRC).new; exit 1; }; \
	done; \
	if find $(ECO_SRC).new -name '*.rej' -o -name '*.orig' | grep -q .; then \
	    echo "eco-src: rejects left by the patches"; rm -rf $(ECO_SRC).new; exit 1; \
	fi; \
	echo "$$sum" > $(ECO_SRC).new/.sum; \
	rm -rf $(ECO_SRC); \
	mv $(ECO_SRC).new $(ECO_SRC); \
	echo "eco-src: $(ECO_SRC) made from $(ECO_PATCHES)"

# Testbench, design description, mutants and coverage of the patched copy
ci-function-eco: eco-src
	signoff run signoff/mersin_srt_eco.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/eco_function
