# Layout flow through placement

FLOW_BUILD   := build/flow
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_THREADS := 8
TECH_LEF     ?= $(TECH_DIR)/lef/asap7_tech_1x_201209.lef
PIN_ORDER    := flow/pin_order.cfg

# Files every stage reads
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/checks.tcl $(PIN_ORDER) flow/pin_order.tcl \
               flow/scan.tcl $(TECH_LEF) $(TECH_DIR)/setRC.tcl $(TECH_DIR)/openRoad/make_tracks.tcl \
               $(wildcard $(dir $(SDC_FUNC))*.sdc)

export DESIGN      := tx_scoreboard
export FLOW_DIR    := flow
export FLOW_BUILD
export THREADS     := $(FLOW_THREADS)
export TECH_DIR
export TECH_LEF
export PIN_ORDER
export SDC_FILE     = $(SDC_FUNC)
export NETLIST      = $(SYNTH_NETLIST)

.PHONY: flow-floorplan flow-pdn flow-global-place flow-place flow-clock flow-route flow-eco flow-timing ci-flow \
        check-floorplan check-floorplan-bad flow-clean FORCE

flow-floorplan:    $(FLOW_BUILD)/1_floorplan.odb
flow-pdn:          $(FLOW_BUILD)/2_pdn.odb
flow-global-place: $(FLOW_BUILD)/3_global_place.odb
flow-place:        $(FLOW_BUILD)/4_place.odb
flow-clock:        $(FLOW_BUILD)/5_clock.odb
flow-route:        $(FLOW_BUILD)/6_route.odb

# Hash a stage's inputs; the stamp changes only when their content does
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage in the place-and-route tool, with its log
define flow_run
	@test -n "$(PNR)" || { echo "flow: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: $(1)"
	@start=$$(date +%s); status=0; \
	$(2) $(PNR) -exit flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || status=$$?; \
	tail -n 25 $(FLOW_LOGS)/$(1).log; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s, log $(FLOW_LOGS)/$(1).log"; \
	exit $$status
endef

$(FLOW_STAMPS)/floorplan.sha: FORCE | $(SYNTH_NETLIST) $(TECH_STAMP)
	$(call flow_stamp,flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_NETLIST))

$(FLOW_STAMPS)/pdn.sha: FORCE | $(FLOW_BUILD)/1_floorplan.odb
	$(call flow_stamp,flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb)

$(FLOW_STAMPS)/global_place.sha: FORCE | $(FLOW_BUILD)/2_pdn.odb
	$(call flow_stamp,flow/global_place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_pdn.odb)

$(FLOW_STAMPS)/place.sha: FORCE | $(FLOW_BUILD)/3_global_place.odb
	$(call flow_stamp,flow/place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_global_place.odb)

$(FLOW_STAMPS)/clock.sha: FORCE | $(FLOW_BUILD)/4_place.odb
	$(call flow_stamp,flow/clock.tcl $(FLOW_COMMON) $(FLOW_BUILD)/4_place.odb)

$(FLOW_STAMPS)/route.sha: FORCE | $(FLOW_BUILD)/5_clock.odb
	$(call flow_stamp,flow/route.tcl $(FLOW_COMMON) $(FLOW_BUILD)/5_clock.odb)

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call flow_run,floorplan,)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(call flow_run,pdn,STAGE_INPUT=$(FLOW_BUILD)/1_floorplan.odb)

$(FLOW_BUILD)/3_global_place.odb: $(FLOW_STAMPS)/global_place.sha
	$(call flow_run,global_place,STAGE_INPUT=$(FLOW_BUILD)/2_pdn.odb)

$(FLOW_BUILD)/4_place.odb: $(FLOW_STAMPS)/place.sha
	$(call flow_run,place,STAGE_INPUT=$(FLOW_BUILD)/3_global_place.odb)

$(FLOW_BUILD)/5_clock.odb: $(FLOW_STAMPS)/clock.sha
	$(call flow_run,clock,STAGE_INPUT=$(FLOW_BUILD)/4_place.odb)

$(FLOW_BUILD)/6_route.odb: $(FLOW_STAMPS)/route.sha
	$(call flow_run,route,STAGE_INPUT=$(FLOW_BUILD)/5_clock.odb)

# Run one ECO round on the routed design: ECO_EDITS names the edit script, ECO_SPEF_DIR the
# sign-off parasitics (slow.spef, fast.spef)
flow-eco: $(FLOW_BUILD)/6_route.odb
	@test -n "$(ECO_EDITS)" -a -n "$(ECO_SPEF_DIR)" || { echo "flow: give ECO_EDITS and ECO_SPEF_DIR"; exit 1; }
	$(call flow_run,eco,STAGE_INPUT=$(FLOW_BUILD)/6_route.odb ECO_EDITS=$(ECO_EDITS) ECO_SPEF_DIR=$(ECO_SPEF_DIR))

$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;

# Print the placed worst and total negative slack at SS
flow-timing: $(FLOW_BUILD)/4_place.odb
	@grep -E '^(wns|tns)' $(FLOW_REPORTS)/place_timing.rpt

# Hold a placed DEF to the floorplan and scan targets
CHECK_DEF ?= $(FLOW_BUILD)/4_place.def
FLOOR_CHECK = TECH_LEF=$(TECH_LEF) TECH_DIR=$(TECH_DIR) PIN_ORDER=$(PIN_ORDER) FLOW_DIR=flow \
              STARTING_DEF=$(FLOW_BUILD)/1_floorplan.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

define floor_check
	CHECK_DEF=$(1) $(FLOOR_CHECK)
endef

# The check must refuse each bad case, on the check that the case names
FLOOR_CASES := $(wildcard tests/cases/floorplan_*.sed)

define floor_bad_cases
	@test -n "$(FLOOR_CASES)" || { echo "no bad floorplan cases"; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	@for case in $(FLOOR_CASES); do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# Refused by: *//p' $$case); \
	  test -n "$$expect" || { echo "$$name: names no check"; exit 1; }; \
	  sed -f $$case $(1) > $(FLOW_BUILD)/$$name.def; \
	  if cmp -s $(1) $(FLOW_BUILD)/$$name.def; then echo "$$name: the case changes nothing"; exit 1; fi; \
	  if CHECK_DEF=$(FLOW_BUILD)/$$name.def $(FLOOR_CHECK) > $(FLOW_LOGS)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep "^FAIL $$expect:" $(FLOW_LOGS)/$$name.log || { echo "$$name: the $$expect check did not fail"; exit 1; }; \
	  echo "$$name: refused as it must be"; \
	done
endef

check-floorplan: $(CHECK_DEF) $(FLOW_BUILD)/1_floorplan.def
	$(call floor_check,$(CHECK_DEF))

check-floorplan-bad: $(CHECK_DEF) $(FLOW_BUILD)/1_floorplan.def
	$(call floor_bad_cases,$(CHECK_DEF))

# Floorplan, global placement, scan stitching and their checks, as CI runs them
ci-flow: $(FLOW_BUILD)/3_global_place.def $(FLOW_BUILD)/1_floorplan.def
	$(call floor_check,$(FLOW_BUILD)/3_global_place.def)
	$(call floor_bad_cases,$(FLOW_BUILD)/3_global_place.def)

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_REPORTS)
