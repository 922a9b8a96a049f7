# Hand-off views

# HANDOFF_LAYOUT names the folder of the finished layout (final.odb, final.def, final.v, final.gds).
HANDOFF_LAYOUT ?= $(or $(FLOW_BUILD),$(BUILD)/flow)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Each design's committed views and the target that writes them
# The derivative's views stand in a folder of their own, so that no name or wildcard of one design
# matches a file of the other.
HANDOFF_COMMITTED := handoff$(if $(VARIANT),/$(VARIANT))
HANDOFF_TARGET := make handoff$(if $(VARIANT),-$(subst _,-,$(VARIANT)))

# A model's port timing may differ from the block's by this much, in ps
HANDOFF_MODEL_ALLOWED := 2

HANDOFF_LEF := $(HANDOFF_DIR)/tx_scoreboard.lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tx_scoreboard_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/tx_scoreboard_$(mode).sdc)
HANDOFF_SCAN := $(HANDOFF_DIR)/tx_scoreboard_scan.txt
HANDOFF_TEXT_VIEWS := $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_SCAN)
HANDOFF_BIG_VIEWS := $(HANDOFF_DIR)/tx_scoreboard.v $(HANDOFF_DIR)/tx_scoreboard.gds $(HANDOFF_DIR)/pin_order.cfg \
  $(HANDOFF_SPEFS)

HANDOFF_ENV = TECH_DIR=$(TECH_DIR) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(HANDOFF_THREADS) \
  HANDOFF_TARGET='$(HANDOFF_TARGET)'
HANDOFF_LIBRARIES = $(wildcard $(TECH_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_2[12]*.lib*) \
  $(TECH_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: handoff-views handoff-checks handoff-lef-check handoff-lef-bad handoff-model-compare handoff-model-bad \
        handoff-scan-check handoff-scan-bad handoff-update

handoff-views: $(HANDOFF_TEXT_VIEWS) $(HANDOFF_BIG_VIEWS)

handoff-checks: handoff-lef-check handoff-lef-bad handoff-model-compare handoff-model-bad handoff-scan-check \
  handoff-scan-bad

# Run one script in the place-and-route tool, with its log
define handoff_run
	@test -n "$(PNR)" || { echo "handoff: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(2)"
	@start=$$(date +%s); status=0; \
	$(HANDOFF_ENV) $(3) $(PNR) -threads $(HANDOFF_THREADS) -exit flow/$(1).tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	  || status=$$?; \
	grep -E '^[a-z ]+: ' $(HANDOFF_LOGS)/$(2).log | tail -n 4 || true; \
	if [ $$status -ne 0 ]; then tail -n 20 $(HANDOFF_LOGS)/$(2).log; fi; \
	echo "handoff: $(2) took $$(( $$(date +%s) - start )) s, log $(HANDOFF_LOGS)/$(2).log"; \
	exit $$status
endef

# Constraints without port drivers
# A model written with the drivers counts the clock port's driver into every arc, so the driving
# cells are left out of a copy of both modes' constraints.
$(HANDOFF_STAMPS)/constraints.sha: FORCE
	$(call hash_stamp,$(wildcard constraints/func/*.sdc constraints/shift/*.sdc))

$(HANDOFF_DIR)/constraints/done: $(HANDOFF_STAMPS)/constraints.sha
	rm -rf $(HANDOFF_DIR)/constraints
	mkdir -p $(HANDOFF_DIR)/constraints/func $(HANDOFF_DIR)/constraints/shift
	@removed=0; \
	for file in constraints/func/*.sdc constraints/shift/*.sdc; do \
	  if grep -E '^\s*set_driving_cell.*\\$$' $$file; then echo "handoff: a continued set_driving_cell in $$file"; exit 1; fi; \
	  removed=$$(( removed + $$(grep -cE '^\s*set_driving_cell' $$file || true) )); \
	  grep -vE '^\s*set_driving_cell' $$file > $(HANDOFF_DIR)/$$file; \
	done; \
	test $$removed -gt 0 || { echo "handoff: no set_driving_cell found to leave out"; exit 1; }; \
	echo "handoff: constraints of both modes copied, set_driving_cell lines left out: $$removed"
	touch $@

# Abstract
$(HANDOFF_STAMPS)/lef.sha: FORCE | $(HANDOFF_LAYOUT)/final.odb
	$(call hash_stamp,flow/handoff_lef.tcl $(HANDOFF_LAYOUT)/final.odb)

$(HANDOFF_LEF): $(HANDOFF_STAMPS)/lef.sha
	$(call handoff_run,handoff_lef,abstract,)

# Parasitics and timing model of each corner
$(HANDOFF_STAMPS)/model.sha: FORCE | $(HANDOFF_LAYOUT)/final.odb $(TECH_STAMP)
	$(call hash_stamp,flow/handoff_model.tcl $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LIBRARIES) \
	  $(TECH_DIR)/rcx_patterns.rules $(TECH_DIR)/setRC.tcl /opt/signoff/sdc.tcl)

$(HANDOFF_DIR)/tx_scoreboard_%.lib: $(HANDOFF_STAMPS)/model.sha $(HANDOFF_DIR)/constraints/done
	$(call handoff_run,handoff_model,model_$*,CORNER=$* MODEL_SDC=$(HANDOFF_DIR)/constraints/func/tx_scoreboard.sdc)

$(HANDOFF_DIR)/spef/%.spef: $(HANDOFF_DIR)/tx_scoreboard_%.lib ;

# Constraints of each mode for integration
$(HANDOFF_DIR)/tx_scoreboard_%.sdc: flow/handoff_sdc.tcl $(HANDOFF_DIR)/spef/SS.spef $(HANDOFF_DIR)/constraints/done
	$(call handoff_run,handoff_sdc,sdc_$*,MODE=$*)

# Netlist, GDS and pin order file
$(HANDOFF_STAMPS)/copies.sha: FORCE | $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final.gds
	$(call hash_stamp,$(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final.gds $(PIN_ORDER))

$(HANDOFF_DIR)/tx_scoreboard.v: $(HANDOFF_STAMPS)/copies.sha
	{ echo "// Gate netlist of tx_scoreboard with its scan chains, copied by scripts/handoff.mk ($(HANDOFF_TARGET))"; \
	  echo "// from the final layout's netlist."; cat $(HANDOFF_LAYOUT)/final.v; } > $@.new
	mv $@.new $@

# The register files have no layout in the kit, so the GDS holds each as an empty cell of its own name.
$(HANDOFF_DIR)/tx_scoreboard.gds: $(HANDOFF_STAMPS)/copies.sha
	cp $(HANDOFF_LAYOUT)/final.gds $@

$(HANDOFF_DIR)/pin_order.cfg: $(HANDOFF_STAMPS)/copies.sha
	{ echo "# Copied by scripts/handoff.mk ($(HANDOFF_TARGET)) from the block's pin order file."; cat $(PIN_ORDER); } > $@.new
	mv $@.new $@

# Scan shift through every chain of the final netlist, and the chains' description
$(HANDOFF_STAMPS)/scan.sha: FORCE | $(HANDOFF_LAYOUT)/final.v
	$(call hash_stamp,scripts/scan_shift.py scripts/scan_description.py tests/scan/scan_shift_tb.sv \
	  rtl/sim/fakeregfile_128x64.sv $(HANDOFF_LAYOUT)/final.v)

$(HANDOFF_DIR)/scan_shift/report.txt: $(HANDOFF_STAMPS)/scan.sha
	rm -f $@
	python3 scripts/scan_shift.py $(HANDOFF_LAYOUT)/final.v --build $(HANDOFF_DIR)/scan_shift $(SCAN_OPTIONS)

$(HANDOFF_SCAN): $(HANDOFF_STAMPS)/scan.sha
	python3 scripts/scan_description.py write $(HANDOFF_LAYOUT)/final.v --cells $(SCAN_CELLS) \
	  --macro rtl/sim/fakeregfile_128x64.sv --target '$(HANDOFF_TARGET)' --out $@

# Hold the abstract to the final DEF and the pin order file, and see it refuse a moved pin
HANDOFF_LEF_CHECK = tclsh scripts/check_lef.tcl $(1) $(HANDOFF_LAYOUT)/final.def $(TECH_LEF) $(PIN_ORDER)
HANDOFF_LEF_CASES := $(wildcard tests/cases/handoff_lef_*.sed)

handoff-lef-check: $(HANDOFF_LEF) $(HANDOFF_LAYOUT)/final.def
	@mkdir -p $(HANDOFF_REPORTS)
	$(call HANDOFF_LEF_CHECK,$(HANDOFF_LEF)) > $(HANDOFF_REPORTS)/lef_check.rpt 2>&1 \
	  || { cat $(HANDOFF_REPORTS)/lef_check.rpt; exit 1; }
	@cat $(HANDOFF_REPORTS)/lef_check.rpt

handoff-lef-bad: $(HANDOFF_LEF) $(HANDOFF_LAYOUT)/final.def
	@test -n "$(HANDOFF_LEF_CASES)" || { echo "handoff: no bad abstract cases"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/cases
	@for case in $(HANDOFF_LEF_CASES); do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# Refused by: *//p' $$case); \
	  test -n "$$expect" || { echo "$$name: names no check"; exit 1; }; \
	  sed -f $$case $(HANDOFF_LEF) > $(HANDOFF_DIR)/cases/$$name.lef; \
	  if cmp -s $(HANDOFF_LEF) $(HANDOFF_DIR)/cases/$$name.lef; then echo "$$name: the case changes nothing"; exit 1; fi; \
	  if $(call HANDOFF_LEF_CHECK,$(HANDOFF_DIR)/cases/$$name.lef) > $(HANDOFF_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$name: the abstract check passed a bad abstract"; exit 1; \
	  fi; \
	  grep "^FAIL $$expect:" $(HANDOFF_DIR)/cases/$$name.log || { echo "$$name: the $$expect check did not fail"; exit 1; }; \
	  echo "$$name: refused as it must be"; \
	done

# Time the ports of the block and of each model the same way, and compare them
$(HANDOFF_DIR)/compare/block_%.txt: flow/handoff_compare.tcl $(HANDOFF_DIR)/tx_scoreboard_%.lib
	$(call handoff_run,handoff_compare,compare_block_$*,CORNER=$* VIEW=block)

$(HANDOFF_DIR)/compare/model_%.txt: flow/handoff_compare.tcl $(HANDOFF_DIR)/tx_scoreboard_%.lib
	$(call handoff_run,handoff_compare,compare_model_$*,CORNER=$* VIEW=model)

HANDOFF_COMPARED := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/compare/block_$(corner).txt \
  $(HANDOFF_DIR)/compare/model_$(corner).txt)

handoff-model-compare: $(HANDOFF_COMPARED)
	@mkdir -p $(HANDOFF_REPORTS)
	tclsh scripts/compare_models.tcl $(HANDOFF_DIR)/compare $(HANDOFF_MODEL_ALLOWED) $(HANDOFF_CORNERS) \
	  > $(HANDOFF_REPORTS)/model_compare.rpt 2>&1 || { cat $(HANDOFF_REPORTS)/model_compare.rpt; exit 1; }
	@cat $(HANDOFF_REPORTS)/model_compare.rpt

# A case line "model CORNER OTHER" gives the comparison OTHER's model figures as CORNER's.
HANDOFF_MODEL_CASES := $(wildcard tests/cases/handoff_model_*.txt)

handoff-model-bad: $(HANDOFF_COMPARED)
	@test -n "$(HANDOFF_MODEL_CASES)" || { echo "handoff: no bad model cases"; exit 1; }
	@for case in $(HANDOFF_MODEL_CASES); do \
	  name=$$(basename $$case .txt); \
	  folder=$(HANDOFF_DIR)/cases/$$name; \
	  expect=$$(sed -n 's/^# Refused by: *//p' $$case); \
	  test -n "$$expect" || { echo "$$name: names no corner"; exit 1; }; \
	  rm -rf $$folder; mkdir -p $$folder; cp $(HANDOFF_COMPARED) $$folder/; \
	  edits=0; \
	  while read -r word corner other; do \
	    case "$$word" in \
	      ''|'#'*) ;; \
	      model) cp $(HANDOFF_DIR)/compare/model_$$other.txt $$folder/model_$$corner.txt; edits=$$(( edits + 1 )) ;; \
	      *) echo "$$name: line not read: $$word $$corner $$other"; exit 1 ;; \
	    esac; \
	  done < $$case; \
	  test $$edits -gt 0 || { echo "$$name: the case changes nothing"; exit 1; }; \
	  if tclsh scripts/compare_models.tcl $$folder $(HANDOFF_MODEL_ALLOWED) $$expect > $$folder.log 2>&1; then \
	    echo "$$name: the comparison passed a wrong model"; exit 1; \
	  fi; \
	  grep "^FAIL $$expect:" $$folder.log || { echo "$$name: the $$expect comparison did not fail"; exit 1; }; \
	  echo "$$name: refused as it must be"; \
	done

# Hold the scan description to the shift simulation, and see it refuse a wrong length
HANDOFF_SCAN_CHECK = python3 scripts/scan_description.py check $(1) --netlist $(HANDOFF_LAYOUT)/final.v \
  --shift-report $(HANDOFF_DIR)/scan_shift/report.txt
HANDOFF_SCAN_CASES := $(wildcard tests/cases/handoff_scan_*.sed)

handoff-scan-check: $(HANDOFF_SCAN) $(HANDOFF_DIR)/scan_shift/report.txt
	@mkdir -p $(HANDOFF_REPORTS)
	$(call HANDOFF_SCAN_CHECK,$(HANDOFF_SCAN)) > $(HANDOFF_REPORTS)/scan_check.rpt 2>&1 \
	  || { cat $(HANDOFF_REPORTS)/scan_check.rpt; exit 1; }
	@cat $(HANDOFF_REPORTS)/scan_check.rpt

handoff-scan-bad: $(HANDOFF_SCAN) $(HANDOFF_DIR)/scan_shift/report.txt
	@test -n "$(HANDOFF_SCAN_CASES)" || { echo "handoff: no bad scan description cases"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/cases
	@for case in $(HANDOFF_SCAN_CASES); do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# Refused by: *//p' $$case); \
	  test -n "$$expect" || { echo "$$name: names no chain"; exit 1; }; \
	  sed -f $$case $(HANDOFF_SCAN) > $(HANDOFF_DIR)/cases/$$name.txt; \
	  if cmp -s $(HANDOFF_SCAN) $(HANDOFF_DIR)/cases/$$name.txt; then echo "$$name: the case changes nothing"; exit 1; fi; \
	  if $(call HANDOFF_SCAN_CHECK,$(HANDOFF_DIR)/cases/$$name.txt) > $(HANDOFF_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$name: the description check passed a bad description"; exit 1; \
	  fi; \
	  grep "FAIL: .*$$expect " $(HANDOFF_DIR)/cases/$$name.log || { echo "$$name: $$expect was not refused"; exit 1; }; \
	  echo "$$name: refused as it must be"; \
	done

# Copy the text views into the repository after a rebuild
handoff-update: $(HANDOFF_TEXT_VIEWS)
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_TEXT_VIEWS) $(HANDOFF_COMMITTED)/
