# Synthesis, constraint reading and equivalence

# Tools of each step
GATESYN ?= gatesyn
PNR ?= laypnr
EQCHECK ?= eqcheck

.PHONY: synth sdc-check equivalence equivalence-case

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tx_scoreboard.v
SYNTH_THREADS ?= 4
SYNTH_EXTRA_SDC ?=

# The tool's own options of the functional ECOs, for their own stages and for a start that is one
ECO_HOOKS := tools/eco_hooks.tcl
ifneq ($(ECO_STAGE),)
PNR_HOOKS := $(ECO_HOOKS)
endif

RTL_FILES = $(call design_files,$(DESIGN_JSON))
SDC_FILES = $(wildcard constraints/func/*.sdc) /opt/signoff/sdc.tcl
SYNTH_VIEWS = $(wildcard $(TECH_DIR)/lef/*.lef $(TECH_DIR)/setRC.tcl $(TECH_DIR)/lib/NLDM/*_SS_* \
  $(TECH_DIR)/lib/NLDM/fakeregfile_128x64.lib)

# Synthesis
$(SYNTH_DIR)/inputs.sha: FORCE $(TECH_STAMP)
	@test -f $(DESIGN_JSON) || { echo "synthesis: $(DESIGN_JSON) not found"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call hash_stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(SYNTH_EXTRA_SDC) $(SYNTH_VIEWS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(words $(RTL_FILES)) RTL files from $(DESIGN_JSON)"
	rm -rf $(SYNTH_DIR)/stages
	RTL_DEFINES="$(RTL_DEFINES)" SYNTH_EXTRA_SDC="$(SYNTH_EXTRA_SDC)" $(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl \
	  $(TECH_DIR) $(SYNTH_DIR) $(SDC_FUNC) $(SYNTH_THREADS) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt $(SYNTH_DIR)/area.txt

synth: $(SYNTH_NETLIST)

# Both modes read by the place-and-route tool, with no name left unmatched
sdc-check: $(SYNTH_NETLIST)
	@for mode in func shift; do \
	  log=$(SYNTH_DIR)/sdc_$$mode.log; \
	  TECH_DIR=$(TECH_DIR) NETLIST=$(SYNTH_NETLIST) SDC=constraints/$$mode/tx_scoreboard.sdc \
	    $(PNR) -exit constraints/read_check.tcl > $$log 2>&1 || { tail -20 $$log; echo "constraints: $$mode failed"; exit 1; }; \
	  if grep -E '\[(WARNING|ERROR) STA-|^Error' $$log; then echo "constraints: $$mode has the findings above"; exit 1; fi; \
	  echo "constraints: $$mode reads clean ($$log)"; \
	done

# Equivalence with the RTL: make equivalence NETLIST=...
NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR = $(SYNTH_DIR)/eqcheck/$(basename $(notdir $(NETLIST)))

$(EQCHECK_DIR)/inputs.sha: FORCE $(SYNTH_NETLIST)
	$(call hash_stamp,$(NETLIST) $(SYNTH_DIR)/inputs.sha tools/eqcheck.tcl tools/eqcheck.yaml)

$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs.sha
	rm -f $@
	RTL_DEFINES="$(RTL_DEFINES)" GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tclsh tools/eqcheck.tcl $(NETLIST) $(EQCHECK_DIR) $(TECH_DIR) $(SYNTH_DIR)/stages $(SYNTH_THREADS) $(RTL_FILES)
	touch $@

equivalence: $(EQCHECK_DIR)/pass

# A changed gate must fail the proof with exit 1
equivalence-case: $(SYNTH_NETLIST)
	tclsh tools/netlist_case.tcl tests/cases/equivalence_and_to_or.txt $(SYNTH_NETLIST) $(SYNTH_DIR)/cases/and_to_or/tx_scoreboard.v
	@status=0; RTL_DEFINES="$(RTL_DEFINES)" GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tclsh tools/eqcheck.tcl $(SYNTH_DIR)/cases/and_to_or/tx_scoreboard.v $(SYNTH_DIR)/cases/and_to_or/eqcheck \
	  $(TECH_DIR) $(SYNTH_DIR)/stages $(SYNTH_THREADS) $(RTL_FILES) || status=$$?; \
	  [ $$status -eq 1 ] || { echo "eqcheck: the changed netlist ended with $$status, not 1"; exit 1; }; \
	  echo "eqcheck: the changed netlist fails as it must"

# Equivalence of the four-path netlist with the RTL of release 1.0
# The released RTL is taken from its commit, so that a change made for the derivative is proved to
# leave the four-path function as released. NETLIST picks the netlist, as for equivalence.
RELEASE_COMMIT := fc7282f
RELEASE_DIR := $(BUILD)/release

.PHONY: equivalence-release

equivalence-release: $(SYNTH_NETLIST)
	@test -z "$(VARIANT)" || { echo "equivalence-release: the release is the four-path design"; exit 1; }
	rm -rf $(RELEASE_DIR)/source $(RELEASE_DIR)/eqcheck
	mkdir -p $(RELEASE_DIR)/source
	git archive $(RELEASE_COMMIT) rtl design.json | tar -x -C $(RELEASE_DIR)/source
	@files=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	  $(RELEASE_DIR)/source/design.json $(RELEASE_DIR)/source); \
	echo "eqcheck: $(NETLIST) against the RTL of $(RELEASE_COMMIT)"; \
	RTL_DEFINES= GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tclsh tools/eqcheck.tcl $(NETLIST) $(RELEASE_DIR)/eqcheck $(TECH_DIR) \
	  $(SYNTH_DIR)/stages $(SYNTH_THREADS) $$files
	@echo "eqcheck: $(NETLIST) is equal to the RTL of $(RELEASE_COMMIT)"
