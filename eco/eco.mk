# Functional ECOs on routed layouts

# The variables of each ECO are in eco/variants.mk.

ifneq ($(ECO_STAGE),)
ECO_SOURCE := $(BUILD)/source
ECO_COPIED := $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv)

.PHONY: eco-source

# Patch a copy of the frozen sources
$(ECO_SOURCE)/inputs.sha: FORCE
	$(call hash_stamp,eco/eco.mk $(ECO_COPIED) $(wildcard $(ECO_PATCHES)))

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.sha
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "eco: $$patch not found"; exit 1; }; \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-source: $(ECO_SOURCE)/patched

# Builds of the ECO read the patched copy, and synthesis maps the new logic for the routed clock tree
SYNTH_EXTRA_SDC := constraints/eco/synthesis.sdc
$(SYNTH_DIR)/inputs.sha: $(ECO_SOURCE)/patched
test-function: $(ECO_SOURCE)/patched
$(filter $(ECO_SOURCE)/%,$(SIM_RTL) $(SIM_BENCH)): $(ECO_SOURCE)/patched ;

# ECO stages on the start's routed layout
# The start is rebuilt by make from the committed files. The patch compares the frozen and the patched
# synthesis with the routed netlist and writes the edits; the layout stages apply them, route what
# they touched and repair timing with buffers and sizes.
ECO_START := $(ECO_START_BUILD)/final.odb
ECO_PATCH := $(BUILD)/patch
ECO_EDITS := $(ECO_PATCH)/edits.txt
ECO_REMOVED := $(ECO_PATCH)/$(SIGNOFF_NAME)_removed.toml
ECO_LIBERTY = $(filter-out %SRAM%,$(wildcard $(TECH_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*))
ECO_PATCH_JOBS ?= 7
ECO_PATCH_OPTIONS = --liberty $(ECO_LIBERTY) --macro-lef $(TECH_DIR)/lef/fakeregfile_128x64.lef \
  --prefix $(ECO_STAGE)_ --changed $(ECO_CHANGED) --jobs $(ECO_PATCH_JOBS)

.PHONY: eco-start eco-patch eco-layout

# The start's build takes its own hooks, not this build's, which the flow exports. A planted fault that
# changes only the ECO's own stages takes the start as built (ECO_START_MAKE=0).
ECO_START_MAKE ?= 1

eco-start:
ifeq ($(ECO_START_MAKE),1)
	$(MAKE) VARIANT=$(ECO_START_VARIANT) PNR_HOOKS=$(ECO_START_HOOKS) flow-final
else
	@test -f $(ECO_START) -a -f $(ECO_START_BUILD)/final.v -a -f $(ECO_START_BUILD)/final.def \
	  || { echo "eco: the start database is not built"; exit 1; }
endif

$(ECO_START) $(ECO_START_BUILD)/final.v $(ECO_START_BUILD)/final.def: | eco-start ;

$(ECO_PATCH)/inputs.sha: FORCE | $(SYNTH_NETLIST) $(ECO_START)
	$(call hash_stamp,scripts/eco_patch.py eco/variants.mk $(SYNTH_NETLIST) $(ECO_START_BUILD)/final.v)

$(ECO_EDITS): $(ECO_PATCH)/inputs.sha
	@mkdir -p $(ECO_PATCH)/proofs
	python3 scripts/eco_patch.py --new $(SYNTH_NETLIST) --routed $(ECO_START_BUILD)/final.v $(ECO_PATCH_OPTIONS) \
	  --work $(ECO_PATCH)/proofs --edits $@.new --report $(ECO_PATCH)/patch.rpt --removed $(ECO_REMOVED)
	@mv $@.new $@

# The patched synthesis: the same patch applied to the frozen synthesis, which keeps the frozen units' structure
# for the sign-off comparison of the final netlist
ECO_SYNTHESIS := $(ECO_PATCH)/synthesis/tx_scoreboard.v

eco-patch: $(ECO_EDITS) $(ECO_SYNTHESIS)

ifeq ($(ECO_START_VARIANT),8path_eco1)
$(ECO_FROZEN_SYNTH): | eco-start
	$(MAKE) VARIANT=$(ECO_START_VARIANT) PNR_HOOKS=$(ECO_START_HOOKS) $@
else
$(ECO_FROZEN_SYNTH): | eco-start ;
endif

$(ECO_PATCH)/synthesis/inputs.sha: FORCE | $(SYNTH_NETLIST) $(ECO_FROZEN_SYNTH)
	$(call hash_stamp,scripts/eco_patch.py eco/variants.mk $(SYNTH_NETLIST) $(ECO_FROZEN_SYNTH))

$(ECO_SYNTHESIS): $(ECO_PATCH)/synthesis/inputs.sha
	@mkdir -p $(@D)/proofs
	python3 scripts/eco_patch.py --new $(SYNTH_NETLIST) --routed $(ECO_FROZEN_SYNTH) $(ECO_PATCH_OPTIONS) \
	  --work $(@D)/proofs --edits $(@D)/edits.txt --report $(@D)/patch.rpt --netlist $@.new
	@mv $@.new $@

# The removed cells' list that the sign-off configuration includes, committed and compared as rebuilt
.PHONY: eco-removed

eco-removed: $(ECO_EDITS)
	cp $(ECO_REMOVED) signoff/

ECO_LAYOUT_SCRIPTS := flow/function_eco.tcl flow/function_eco_edits.tcl flow/function_eco_repair.tcl flow/eco_round.tcl \
  flow/settings_function_eco.tcl

$(FLOW_STAMPS)/$(ECO_STAGE)_patch.sha: FORCE | $(ECO_START) $(ECO_EDITS)
	$(call flow_stamp,$(ECO_LAYOUT_SCRIPTS) $(FLOW_COMMON) $(ECO_START) $(ECO_EDITS))

$(FLOW_BUILD)/$(ECO_STAGE)_patch.odb: $(FLOW_STAMPS)/$(ECO_STAGE)_patch.sha
	$(call flow_run,function_eco,STAGE_INPUT=$(ECO_START) ECO_STAGE=$(ECO_STAGE) PATCH_EDITS=$(ECO_EDITS),$(ECO_STAGE)_patch)

$(FLOW_STAMPS)/$(ECO_STAGE)_repair.sha: FORCE | $(FLOW_BUILD)/$(ECO_STAGE)_patch.odb
	$(call flow_stamp,$(ECO_LAYOUT_SCRIPTS) $(FLOW_COMMON) $(FLOW_BUILD)/$(ECO_STAGE)_patch.odb $(ECO_EDITS))

$(FLOW_BUILD)/$(ECO_STAGE)_repair.odb: $(FLOW_STAMPS)/$(ECO_STAGE)_repair.sha
	$(call flow_run,function_eco_repair,STAGE_INPUT=$(FLOW_BUILD)/$(ECO_STAGE)_patch.odb ECO_STAGE=$(ECO_STAGE) \
	  PATCH_EDITS=$(ECO_EDITS),$(ECO_STAGE)_repair)

eco-layout: $(FLOW_BUILD)/$(ECO_STAGE)_repair.odb

# The floorplan is the base design's, whose report the layout figures read
$(FLOW_REPORTS)/floorplan.rpt: $(ECO_START)
	@mkdir -p $(@D)
	cp $(ECO_FLOORPLAN) $@

$(FLOW_STAMPS)/figures.sha: | $(FLOW_REPORTS)/floorplan.rpt

# Sign-off of the ECO reads the patched synthesis, and its own checks draw the ECO's cells
own-checks: $(ECO_SYNTHESIS) eco-picture

# Picture of where the ECO's cells went, committed under runs/
.PHONY: eco-picture

eco-picture: $(FLOW_BUILD)/final.def
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWS) START_DEF=$(ECO_START_BUILD)/final.def PATCH_EDITS=$(ECO_EDITS) \
	  PATCH_UNITS="$(ECO_CHANGED)" PORT_PREFIX=$(ECO_STAGE)_port PICTURE=$(BUILD)/pictures/eco_cells.png \
	  openroad -no_init -no_splash -threads $(PICTURE_THREADS) \
	  scripts/eco_picture.tcl > $(BUILD)/pictures/eco_cells.log 2>&1 || { tail -n 20 $(BUILD)/pictures/eco_cells.log; exit 1; }
	@grep '^eco picture:' $(BUILD)/pictures/eco_cells.log
	cp $(BUILD)/pictures/eco_cells.png runs/layout_$(VARIANT)_cells.png
endif

# Layouts of the releases
# The frozen designs and the derivative's first ECO are rebuilt from the committed files, and their DEF and
# GDS must equal those of the release runs. The bad case changes one digest and must fail.
.PHONY: release-digests release-digests-bad

release-digests:
	$(MAKE) VARIANT= PNR_HOOKS= flow-final
	$(MAKE) VARIANT=8path PNR_HOOKS= flow-final
	$(MAKE) VARIANT=8path_eco1 PNR_HOOKS=$(ECO_HOOKS) flow-final
	python3 scripts/gds_digest.py --check runs/release_digests.txt

release-digests-bad:
	@if python3 scripts/gds_digest.py --check tests/cases/release_digests_changed.txt; then \
	  echo "release digests: the check passed a changed digest"; exit 1; fi
	@echo "release digests: the changed digest is refused as it must be"

# Bad cases of the ECO benches
# Each patches a copy of the ECO's patched sources, runs the named test on it, and passes only when the bench fails
# with the expected message.
ECO_BAD_DIR = $(BUILD)/bench-bad

# Duplicate expected for an acknowledgment that adds one SACK bit, judged at the register port
eco_bad_sack_patch := tests/cases/bench_duplicate_one_new_sack_bit.patch
eco_bad_sack_runs := +test=duplicates
eco_bad_sack_expect := one new SACK bit: ACK_DUPLICATE rose by 0, expected 1

# Model that counts base moves as duplicates, against the counter after the workload
eco_bad_model_patch := tests/cases/bench_duplicate_base_move_counted.patch
eco_bad_model_runs := +test=workload
eco_bad_model_expect := ACK_DUPLICATE read [0-9]+ after traffic, the model holds [0-9]+

# Output units without the discard at the open's edge, against the session cases
eco_bad_open_patch := tests/cases/bench_open_discard_removed.patch
eco_bad_open_runs := +test=registers,+also=sessions
eco_bad_open_expect := open at the load edge: descriptor conn [0-9]+ psn [0-9]+ path [0-9]+ session [0-9]+ not discarded

ifeq ($(VARIANT),8path_eco1)
ECO_BAD_NAMES := sack model
endif
ifneq ($(filter eco1 8path_eco2,$(VARIANT)),)
ECO_BAD_NAMES := open
endif

define eco_bad_rule
.PHONY: eco-bench-bad-$(1)

eco-bench-bad-$(1): $(ECO_SOURCE)/patched
	@mkdir -p $(ECO_BAD_DIR)/$(1)
	@rm -rf $(ECO_BAD_DIR)/$(1)/rtl $(ECO_BAD_DIR)/$(1)/tb $(ECO_BAD_DIR)/$(1)/bench/logs
	@cp -rp $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_BAD_DIR)/$(1)/
	@patch -s -p1 -F0 -d $(ECO_BAD_DIR)/$(1) < $(eco_bad_$(1)_patch) \
	  || { echo "eco-bench-bad-$(1): FAIL, $(eco_bad_$(1)_patch) does not apply"; exit 1; }
	@echo "eco-bench-bad-$(1): running $(eco_bad_$(1)_runs) on the ECO bench built with $(eco_bad_$(1)_patch)"
	@$(MAKE) --no-print-directory bench SIM_DIR=$(ECO_BAD_DIR)/$(1)/bench \
	  SIM_RTL="$(patsubst $(ECO_SOURCE)/%,$(ECO_BAD_DIR)/$(1)/%,$(SIM_RTL))" \
	  SIM_BENCH="$(patsubst $(ECO_SOURCE)/%,$(ECO_BAD_DIR)/$(1)/%,$(SIM_BENCH))" \
	  SIM_RUNS="$(eco_bad_$(1)_runs)" || true
	@line=$$$$(grep -hE -m1 'BENCH FAIL .*$(eco_bad_$(1)_expect)' $(ECO_BAD_DIR)/$(1)/bench/logs/*.log || true); \
	if [ -n "$$$$line" ]; then echo "eco-bench-bad-$(1): PASS, the bench refused the case"; echo "    $$$$line"; \
	else echo "eco-bench-bad-$(1): FAIL, the bench did not fail with '$(eco_bad_$(1)_expect)'"; exit 1; fi
endef

ifneq ($(ECO_BAD_NAMES),)
$(foreach name,$(ECO_BAD_NAMES),$(eval $(call eco_bad_rule,$(name))))

.PHONY: eco-bench-bad

eco-bench-bad: $(addprefix eco-bench-bad-,$(ECO_BAD_NAMES))

own-checks: eco-bench-bad
endif
