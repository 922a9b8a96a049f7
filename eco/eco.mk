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

# Builds of the ECO read the patched copy, and synthesis maps the new logic for the routed clock tree
ifeq ($(VARIANT),8path_eco1)
SYNTH_EXTRA_SDC := constraints/eco1/synthesis.sdc
$(SYNTH_DIR)/inputs.sha: $(ECO1_SOURCE)/patched
test-function: $(ECO1_SOURCE)/patched
$(filter $(ECO1_SOURCE)/%,$(SIM_RTL) $(SIM_BENCH)): $(ECO1_SOURCE)/patched ;
endif

# ECO stages on the derivative's routed layout
# The start is the derivative's final database, rebuilt by make from the committed files. The patch
# compares the frozen and the patched synthesis with the routed netlist and writes the edits; the
# layout stages apply them, route what they touched and repair timing with buffers and sizes.
ifeq ($(VARIANT),8path_eco1)
ECO1_START_BUILD := build/8path/flow
ECO1_START := $(ECO1_START_BUILD)/final.odb
ECO1_PATCH := $(ECO1_BUILD)/patch
ECO1_EDITS := $(ECO1_PATCH)/edits.txt
ECO1_CHANGED := u_bank u_merge
ECO1_LIBERTY = $(filter-out %SRAM%,$(wildcard $(TECH_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*))

.PHONY: eco1-start eco1-patch eco1-layout

# The derivative's build must not take this build's hooks, which the flow exports. A planted fault that
# changes only the ECO's own stages takes the start as built (ECO1_START_MAKE=0).
ECO1_START_MAKE ?= 1

eco1-start:
ifeq ($(ECO1_START_MAKE),1)
	$(MAKE) VARIANT=8path PNR_HOOKS= flow-final
else
	@test -f $(ECO1_START) -a -f $(ECO1_START_BUILD)/final.v -a -f $(ECO1_START_BUILD)/final.def \
	  || { echo "eco1: the start database is not built"; exit 1; }
endif

$(ECO1_START) $(ECO1_START_BUILD)/final.v: | eco1-start ;

$(ECO1_PATCH)/inputs.sha: FORCE | $(SYNTH_NETLIST) $(ECO1_START)
	$(call hash_stamp,scripts/eco_patch.py eco/eco.mk $(SYNTH_NETLIST) $(ECO1_START_BUILD)/final.v)

$(ECO1_EDITS): $(ECO1_PATCH)/inputs.sha
	@mkdir -p $(ECO1_PATCH)/proofs
	python3 scripts/eco_patch.py --new $(SYNTH_NETLIST) --routed $(ECO1_START_BUILD)/final.v \
	  --liberty $(ECO1_LIBERTY) --macro-lef $(TECH_DIR)/lef/fakeregfile_128x64.lef --changed $(ECO1_CHANGED) \
	  --work $(ECO1_PATCH)/proofs --edits $@.new --report $(ECO1_PATCH)/patch.rpt \
	  --removed $(ECO1_PATCH)/tx_scoreboard_8path_eco1_removed.toml
	@mv $@.new $@

# The patched synthesis: the same patch applied to the frozen synthesis, which keeps the frozen units' structure
# for the sign-off comparison of the final netlist
ECO1_FROZEN_SYNTH := build/8path/synth/tx_scoreboard.v
ECO1_SYNTHESIS := $(ECO1_PATCH)/synthesis/tx_scoreboard.v

eco1-patch: $(ECO1_EDITS) $(ECO1_SYNTHESIS)

$(ECO1_FROZEN_SYNTH): | eco1-start ;

$(ECO1_PATCH)/synthesis/inputs.sha: FORCE | $(SYNTH_NETLIST) $(ECO1_FROZEN_SYNTH)
	$(call hash_stamp,scripts/eco_patch.py eco/eco.mk $(SYNTH_NETLIST) $(ECO1_FROZEN_SYNTH))

$(ECO1_SYNTHESIS): $(ECO1_PATCH)/synthesis/inputs.sha
	@mkdir -p $(@D)/proofs
	python3 scripts/eco_patch.py --new $(SYNTH_NETLIST) --routed $(ECO1_FROZEN_SYNTH) \
	  --liberty $(ECO1_LIBERTY) --macro-lef $(TECH_DIR)/lef/fakeregfile_128x64.lef --changed $(ECO1_CHANGED) \
	  --work $(@D)/proofs --edits $(@D)/edits.txt --report $(@D)/patch.rpt --netlist $@.new
	@mv $@.new $@

# The removed cells' list that the sign-off configuration includes, committed and compared as rebuilt
.PHONY: eco1-removed

eco1-removed: $(ECO1_EDITS)
	cp $(ECO1_PATCH)/tx_scoreboard_8path_eco1_removed.toml signoff/

$(FLOW_STAMPS)/eco1_patch.sha: FORCE | $(ECO1_START) $(ECO1_EDITS)
	$(call flow_stamp,flow/eco1.tcl flow/eco1_patch.tcl flow/eco_round.tcl $(FLOW_COMMON) $(ECO1_START) $(ECO1_EDITS))

$(FLOW_BUILD)/eco1_patch.odb: $(FLOW_STAMPS)/eco1_patch.sha
	$(call flow_run,eco1,STAGE_INPUT=$(ECO1_START) ECO1_EDITS=$(ECO1_EDITS))

$(FLOW_STAMPS)/eco1_repair.sha: FORCE | $(FLOW_BUILD)/eco1_patch.odb
	$(call flow_stamp,flow/eco1_repair.tcl flow/eco_round.tcl $(FLOW_COMMON) $(FLOW_BUILD)/eco1_patch.odb $(ECO1_EDITS))

$(FLOW_BUILD)/eco1_repair.odb: $(FLOW_STAMPS)/eco1_repair.sha
	$(call flow_run,eco1_repair,STAGE_INPUT=$(FLOW_BUILD)/eco1_patch.odb ECO1_EDITS=$(ECO1_EDITS))

eco1-layout: $(FLOW_BUILD)/eco1_repair.odb

# The floorplan is the derivative's, whose report the layout figures read
$(FLOW_REPORTS)/floorplan.rpt: $(ECO1_START)
	@mkdir -p $(@D)
	cp $(ECO1_START_BUILD)/reports/floorplan.rpt $@

$(FLOW_STAMPS)/figures.sha: | $(FLOW_REPORTS)/floorplan.rpt

# Sign-off of the ECO reads the patched synthesis, and its own checks draw the ECO's cells
own-checks: $(ECO1_SYNTHESIS) eco1-picture

# Picture of where the ECO's cells went, committed under runs/
.PHONY: eco1-picture

eco1-picture: $(FLOW_BUILD)/final.def
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWS) START_DEF=$(ECO1_START_BUILD)/final.def ECO1_EDITS=$(ECO1_EDITS) \
	  PICTURE=$(BUILD)/pictures/eco1_cells.png openroad -no_init -no_splash -threads $(PICTURE_THREADS) \
	  scripts/eco_picture.tcl > $(BUILD)/pictures/eco1_cells.log 2>&1 || { tail -n 20 $(BUILD)/pictures/eco1_cells.log; exit 1; }
	@grep '^eco picture:' $(BUILD)/pictures/eco1_cells.log
	cp $(BUILD)/pictures/eco1_cells.png runs/layout_8path_eco1_cells.png
endif

# Layouts of releases 1.0 and 1.1
# Both designs are rebuilt from the frozen sources and scripts, and their DEF and GDS must equal those of
# the release runs. The bad case changes one digest and must fail.
.PHONY: release-digests release-digests-bad

release-digests:
	$(MAKE) VARIANT= PNR_HOOKS= flow-final
	$(MAKE) VARIANT=8path PNR_HOOKS= flow-final
	python3 scripts/gds_digest.py --check runs/release_digests.txt

release-digests-bad:
	@if python3 scripts/gds_digest.py --check tests/cases/release_digests_changed.txt; then \
	  echo "release digests: the check passed a changed digest"; exit 1; fi
	@echo "release digests: the changed digest is refused as it must be"

# Bad cases of the duplicate counter
# Each patches a copy of the ECO's patched sources, runs the named test on it, and passes only when the bench fails
# with the expected message.
ifeq ($(VARIANT),8path_eco1)
ECO1_BAD_DIR = $(BUILD)/bench-bad
ECO1_BAD_NAMES := sack model

# Duplicate expected for an acknowledgment that adds one SACK bit, judged at the register port
eco1_bad_sack_patch := tests/cases/bench_duplicate_one_new_sack_bit.patch
eco1_bad_sack_runs := +test=duplicates
eco1_bad_sack_expect := one new SACK bit: ACK_DUPLICATE rose by 0, expected 1

# Model that counts base moves as duplicates, against the counter after the workload
eco1_bad_model_patch := tests/cases/bench_duplicate_base_move_counted.patch
eco1_bad_model_runs := +test=workload
eco1_bad_model_expect := ACK_DUPLICATE read [0-9]+ after traffic, the model holds [0-9]+

define eco1_bad_rule
.PHONY: eco1-bench-bad-$(1)

eco1-bench-bad-$(1): $(ECO1_SOURCE)/patched
	@mkdir -p $(ECO1_BAD_DIR)/$(1)
	@rm -rf $(ECO1_BAD_DIR)/$(1)/rtl $(ECO1_BAD_DIR)/$(1)/tb $(ECO1_BAD_DIR)/$(1)/bench/logs
	@cp -rp $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO1_BAD_DIR)/$(1)/
	@patch -s -p1 -F0 -d $(ECO1_BAD_DIR)/$(1) < $(eco1_bad_$(1)_patch) \
	  || { echo "eco1-bench-bad-$(1): FAIL, $(eco1_bad_$(1)_patch) does not apply"; exit 1; }
	@echo "eco1-bench-bad-$(1): running $(eco1_bad_$(1)_runs) on the ECO bench built with $(eco1_bad_$(1)_patch)"
	@$(MAKE) --no-print-directory bench SIM_DIR=$(ECO1_BAD_DIR)/$(1)/bench \
	  SIM_RTL="$(patsubst $(ECO1_SOURCE)/%,$(ECO1_BAD_DIR)/$(1)/%,$(SIM_RTL))" \
	  SIM_BENCH="$(patsubst $(ECO1_SOURCE)/%,$(ECO1_BAD_DIR)/$(1)/%,$(SIM_BENCH))" \
	  SIM_RUNS="$(eco1_bad_$(1)_runs)" || true
	@line=$$$$(grep -hE -m1 'BENCH FAIL .*$(eco1_bad_$(1)_expect)' $(ECO1_BAD_DIR)/$(1)/bench/logs/*.log || true); \
	if [ -n "$$$$line" ]; then echo "eco1-bench-bad-$(1): PASS, the bench refused the case"; echo "    $$$$line"; \
	else echo "eco1-bench-bad-$(1): FAIL, the bench did not fail with '$(eco1_bad_$(1)_expect)'"; exit 1; fi
endef

$(foreach name,$(ECO1_BAD_NAMES),$(eval $(call eco1_bad_rule,$(name))))

.PHONY: eco1-bench-bad

eco1-bench-bad: $(addprefix eco1-bench-bad-,$(ECO1_BAD_NAMES))
else
eco1-bench-bad: FORCE
	$(MAKE) VARIANT=8path_eco1 $@

eco1-bench-bad-%: FORCE
	$(MAKE) VARIANT=8path_eco1 $@
endif
