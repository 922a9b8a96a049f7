# First ECO of the eight-path derivative

ECO1_BUILD := build/8path_eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_PATCHES := eco/ack_duplicate_rtl.patch eco/ack_duplicate_bench.patch
ECO1_COPIED := $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv)

.PHONY: eco1-source

# Patch a copy of the frozen sources
# The derivative's own RTL and bench stay as released, so that make rebuilds releases 1.0 and 1.1 from them.
$(ECO1_SOURCE)/inputs.sha: FORCE
	$(call hash_stamp,eco/eco.mk $(ECO1_COPIED) $(wildcard $(ECO1_PATCHES)))

$(ECO1_SOURCE)/patched: $(ECO1_SOURCE)/inputs.sha
	@rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb
	@mkdir -p $(ECO1_SOURCE)
	@cp -r rtl tb $(ECO1_SOURCE)/
	@for patch in $(ECO1_PATCHES); do \
	  test -f $$patch || { echo "eco1: $$patch not found"; exit 1; }; \
	  echo "eco1: applying $$patch"; \
	  patch -p1 -s -d $(ECO1_SOURCE) --no-backup-if-mismatch < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco1-source: $(ECO1_SOURCE)/patched

# Builds of the ECO read the patched copy
ifeq ($(VARIANT),8path_eco1)
$(SYNTH_DIR)/inputs.sha: $(ECO1_SOURCE)/patched
test-function: $(ECO1_SOURCE)/patched
endif
