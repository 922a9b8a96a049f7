# Layout flow

FLOW_BUILD   := $(BUILD)/flow
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_THREADS := 8
TECH_LEF     ?= $(TECH_DIR)/lef/asap7_tech_1x_201209.lef
PIN_ORDER    ?= flow/pin_order.cfg
# The derivative's own outline and grid settings, read after flow/settings.tcl
FLOW_VARIANT_SETTINGS := $(if $(VARIANT),flow/settings_$(VARIANT).tcl)
# A placement case's settings, read last (the routing margin runs)
FLOW_CASE_SETTINGS ?=

# Files every stage reads
# PNR_HOOKS may name a file of the tool's own options, kept with the tools.
PNR_HOOKS ?=
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/checks.tcl $(PIN_ORDER) flow/pin_order.tcl \
               flow/scan.tcl flow/eco_round.tcl $(TECH_LEF) $(TECH_DIR)/setRC.tcl $(TECH_DIR)/openRoad/make_tracks.tcl \
               $(wildcard $(dir $(SDC_FUNC))*.sdc) $(PNR_HOOKS) $(FLOW_VARIANT_SETTINGS) $(FLOW_CASE_SETTINGS)

export DESIGN      := tx_scoreboard
export FLOW_DIR    := flow
export FLOW_BUILD
export THREADS     := $(FLOW_THREADS)
export TECH_DIR
export TECH_LEF
export PIN_ORDER
export FLOW_VARIANT_SETTINGS
export FLOW_CASE_SETTINGS
export PNR_HOOKS
export SDC_FILE     = $(SDC_FUNC)
export NETLIST      = $(SYNTH_NETLIST)

.PHONY: flow-floorplan flow-pdn flow-global-place flow-place flow-clock flow-route flow-eco flow-final flow-timing \
        stack-check layout-figures layout-pictures risk-figures risk-figures-bad \
        ci-flow check-floorplan check-floorplan-bad flow-clean FORCE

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
	$(2) $(PNR) -exit flow/$(1).tcl > $(FLOW_LOGS)/$(or $(3),$(1)).log 2>&1 || status=$$?; \
	tail -n 25 $(FLOW_LOGS)/$(or $(3),$(1)).log; \
	echo "flow: $(or $(3),$(1)) took $$(( $$(date +%s) - start )) s, log $(FLOW_LOGS)/$(or $(3),$(1)).log"; \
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

# ECO on the routed design
# ECO_EDITS names a script of edits (flow/eco_repair.tcl repairs timing), and the final stage
# then starts from its result. The round times the design on the parasitics in ECO_SPEF_DIR
# (SS.spef, FF.spef), by default those of the last sign-off run.
# The derivative's enable tree and slew are mended on the routed design, with no need of sign-off's
# parasitics, so that a clean build repeats it.
ECO_EDITS ?= $(if $(VARIANT),flow/eco_derivative.tcl)
ECO_SPEF_DIR ?= $(if $(VARIANT),,$(SIGNOFF_OUT)/parasitics)
FINAL_INPUT ?= $(if $(ECO_EDITS),$(FLOW_BUILD)/7_eco.odb,$(FLOW_BUILD)/6_route.odb)

$(FLOW_STAMPS)/eco.sha: FORCE | $(FLOW_BUILD)/6_route.odb
	@test -n "$(ECO_EDITS)" || { echo "flow: give ECO_EDITS, the script of edits"; exit 1; }
	$(call flow_stamp,flow/eco.tcl $(ECO_EDITS) $(FLOW_COMMON) $(FLOW_BUILD)/6_route.odb \
	  $(wildcard $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef))

$(FLOW_BUILD)/7_eco.odb: $(FLOW_STAMPS)/eco.sha
	$(call flow_run,eco,STAGE_INPUT=$(FLOW_BUILD)/6_route.odb ECO_EDITS=$(ECO_EDITS) ECO_SPEF_DIR=$(ECO_SPEF_DIR))

flow-eco: $(FLOW_BUILD)/7_eco.odb

# Final database, its timing in each mode, and the GDS
flow-final: $(FLOW_BUILD)/final.gds $(FLOW_REPORTS)/final_func_timing.rpt $(FLOW_REPORTS)/final_shift_timing.rpt

$(FLOW_STAMPS)/final.sha: FORCE | $(FINAL_INPUT)
	$(call flow_stamp,flow/final.tcl $(FLOW_COMMON) $(FINAL_INPUT))

$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/final.sha
	$(call flow_run,final,STAGE_INPUT=$(FINAL_INPUT))

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb ;

$(FLOW_STAMPS)/timing_%.sha: FORCE | $(FLOW_BUILD)/final.odb
	$(call flow_stamp,flow/timing.tcl $(FLOW_COMMON) $(wildcard constraints/$*/*.sdc) $(FLOW_BUILD)/final.odb \
	  $(FLOW_BUILD)/final.spef)

$(FLOW_REPORTS)/final_%_timing.rpt: $(FLOW_STAMPS)/timing_%.sha
	$(call flow_run,timing,STAGE_INPUT=$(FLOW_BUILD)/final.odb MODE=$* SDC_FILE=constraints/$*/tx_scoreboard.sdc,timing_$*)

# Stream the GDS with the kit's cell layouts
# The register file has no layout in the kit and stays a black box of its own name.
GDS_TECH  := $(TECH_DIR)/KLayout/asap7.lyt
GDS_LEFS  := $(TECH_LEF) $(foreach vt,R L SL,$(TECH_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(TECH_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(TECH_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeregfile_.*

$(FLOW_STAMPS)/gds.sha: FORCE | $(FLOW_BUILD)/final.odb
	$(call flow_stamp,flow/gds.py $(FLOW_BUILD)/final.def $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS))

$(FLOW_BUILD)/final.gds: $(FLOW_STAMPS)/gds.sha
	@echo "flow: gds"
	@start=$$(date +%s); \
	klayout -zz -r flow/gds.py -rd tech=$(GDS_TECH) -rd lefs="$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" \
	  -rd empty='$(GDS_EMPTY)' -rd design=$(FLOW_BUILD)/final.def -rd out=$@ > $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/gds.log; rm -f $@; exit 1; }; \
	tail -n 5 $(FLOW_LOGS)/gds.log; \
	echo "flow: gds took $$(( $$(date +%s) - start )) s, log $(FLOW_LOGS)/gds.log"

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
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.spef $(FLOW_BUILD)/*.gds \
	  $(FLOW_BUILD)/cases $(FLOW_BUILD)/pictures $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_REPORTS)

# Run a check on the final views, keep its report, and see each bad case fail it
# A case file names the check that must refuse it in a line "# Refused by: NAME". Cases ending
# in .sed are applied to the final DEF, cases ending in .txt to the final GDS.
define final_check
	@mkdir -p $(FLOW_REPORTS) $(FLOW_BUILD)/cases
	$(2) > $@.new 2>&1 || { cat $@.new; rm $@.new; exit 1; }
	@grep -v '^\[' $@.new | tail -n 30; mv $@.new $@
	@test -n "$(3)" || { echo "$(1): no bad cases"; exit 1; }
	@for case in $(3); do \
	  name=$$(basename $$case | sed 's/\.[a-z]*$$//'); \
	  expect=$$(sed -n 's/^# Refused by: *//p' $$case); \
	  test -n "$$expect" || { echo "$$name: names no check"; exit 1; }; \
	  design=$(FLOW_BUILD)/final.def; gds=$(FLOW_BUILD)/final.gds; \
	  case $$case in \
	    *.sed) design=$(FLOW_BUILD)/cases/$$name.def; sed -f $$case $(FLOW_BUILD)/final.def > $$design; \
	           if cmp -s $$design $(FLOW_BUILD)/final.def; then echo "$$name: the case changes nothing"; exit 1; fi ;; \
	    *.txt) gds=$(FLOW_BUILD)/cases/$$name.gds; python3 scripts/apply_gds_case.py $$case $(FLOW_BUILD)/final.gds $$gds ;; \
	    *) echo "$$name: unknown kind of case"; exit 1 ;; \
	  esac; \
	  if (export CASE_DEF=$$design CASE_GDS=$$gds; $(2)) > $(FLOW_LOGS)/$$name.log 2>&1; then \
	    echo "$$name: $(1) passed a bad case"; exit 1; \
	  fi; \
	  grep "^FAIL $$expect:" $(FLOW_LOGS)/$$name.log || { echo "$$name: the $$expect check did not fail"; exit 1; }; \
	  echo "$$name: refused as it must be"; \
	done
endef

# Hold the final database and GDS to the seven-metal stack, and measure the grid's track share
STACK_CASES := $(wildcard tests/cases/stack_*)
STACK_CHECK = python3 scripts/check_stack.py --def $${CASE_DEF:-$(FLOW_BUILD)/final.def} \
  --gds $${CASE_GDS:-$(FLOW_BUILD)/final.gds} --lef $(TECH_LEF) --kit-lef $(KIT)/lef/asap7_tech_1x_201209.lef \
  --kit-lyt $(KIT)/KLayout/asap7.lyt

$(FLOW_STAMPS)/stack_check.sha: FORCE | $(FLOW_BUILD)/final.gds
	$(call flow_stamp,scripts/check_stack.py scripts/apply_gds_case.py $(STACK_CASES) $(TECH_LEF) \
	  $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds)

$(FLOW_REPORTS)/stack_check.rpt: $(FLOW_STAMPS)/stack_check.sha
	$(call final_check,stack check,$(STACK_CHECK),$(STACK_CASES))

stack-check: $(FLOW_REPORTS)/stack_check.rpt

# Utilization, threshold-voltage mix and clock arrivals of the routed design, at each corner
FIGURE_CASES := $(wildcard tests/cases/figures_*)
SLVT_LIMIT := 25
FIGURES = TECH_DIR=$(TECH_DIR) TECH_LEF=$(TECH_LEF) FINAL_DEF=$${CASE_DEF:-$(FLOW_BUILD)/final.def} \
  FINAL_SPEF=$(FLOW_BUILD)/final.spef SDC_FILE=$(SDC_FUNC) FLOORPLAN_REPORT=$(FLOW_REPORTS)/floorplan.rpt \
  SLVT_LIMIT=$(SLVT_LIMIT) CORNER=$(1) $(PNR) -threads $(FLOW_THREADS) -exit scripts/layout_figures.tcl

$(FLOW_STAMPS)/figures.sha: FORCE | $(FLOW_BUILD)/final.odb
	$(call flow_stamp,scripts/layout_figures.tcl $(FIGURE_CASES) $(FLOW_COMMON) $(FLOW_BUILD)/final.def \
	  $(FLOW_BUILD)/final.spef $(FLOW_REPORTS)/floorplan.rpt)

$(FLOW_REPORTS)/figures_slow.rpt: $(FLOW_STAMPS)/figures.sha
	$(call final_check,layout figures,$(call FIGURES,slow),$(FIGURE_CASES))

$(FLOW_REPORTS)/figures_fast.rpt: $(FLOW_STAMPS)/figures.sha
	@mkdir -p $(FLOW_REPORTS)
	$(call FIGURES,fast) > $@.new 2>&1 || { cat $@.new; rm $@.new; exit 1; }
	@grep -v '^\[' $@.new | tail -n 20; mv $@.new $@

layout-figures: $(FLOW_REPORTS)/figures_slow.rpt $(FLOW_REPORTS)/figures_fast.rpt

# Pictures and known-risk figures of a finished layout
# LAYOUT_DIR names the folder of the layout (final.def, final.spef, final.gds, reports), so that
# both can be redone on any finished layout. The figures time the design on FIGURE_SPEF, by
# default the parasitics of the last whole sign-off run, since the flow's own SPEF does not match
# the flat names of the DEF.
LAYOUT_DIR      ?= $(FLOW_BUILD)
PICTURE_BUILD   := $(BUILD)/pictures
PICTURE_THREADS := 4
FIGURE_SPEF     ?= $(SIGNOFF_OUT)/parasitics/SS.spef
LAYOUT_VIEWS = TECH_DIR=$(TECH_DIR) TECH_LEF=$(TECH_LEF) FLOW_DIR=flow FINAL_DEF=$(LAYOUT_DIR)/final.def \
  SDC_FILE=$(SDC_FUNC) CORNER=slow
LAYOUT_READ := scripts/read_layout.tcl flow/settings.tcl $(wildcard $(dir $(SDC_FUNC))*.sdc)

# Pictures committed under runs/, by the name that they take there
PICTURE_PREFIX := layout$(if $(VARIANT),_$(VARIANT))
RUN_PICTURES := placement:$(PICTURE_PREFIX)_placement congestion:$(PICTURE_PREFIX)_congestion grid:$(PICTURE_PREFIX)_grid \
                routed:$(PICTURE_PREFIX)_routed

$(PICTURE_BUILD)/stamps/pictures.sha: FORCE | $(LAYOUT_DIR)/final.def
	$(call flow_stamp,scripts/layout_pictures.tcl $(LAYOUT_READ) $(LAYOUT_DIR)/final.def)

$(PICTURE_BUILD)/layout.png: $(PICTURE_BUILD)/stamps/pictures.sha
	@echo "pictures: $(LAYOUT_DIR)/final.def"
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWS) PICTURE_DIR=$(PICTURE_BUILD) \
	  openroad -no_init -no_splash -threads $(PICTURE_THREADS) scripts/layout_pictures.tcl \
	  > $(PICTURE_BUILD)/pictures.log 2>&1 || { grep '^pictures:' $(PICTURE_BUILD)/pictures.log; tail -n 20 $(PICTURE_BUILD)/pictures.log; exit 1; }
	@grep '^pictures:' $(PICTURE_BUILD)/pictures.log
	@for pair in $(RUN_PICTURES); do \
	  cp $(PICTURE_BUILD)/$${pair%%:*}.png runs/$${pair##*:}.png; echo "pictures: runs/$${pair##*:}.png"; \
	done

layout-pictures: $(PICTURE_BUILD)/layout.png

# Figures of the known risks: the merge loop, the loss compare, and the grid against the signals
$(PICTURE_BUILD)/stamps/risk_figures.sha: FORCE | $(LAYOUT_DIR)/final.gds
	$(call flow_stamp,scripts/risk_figures.tcl scripts/check_stack.py $(LAYOUT_READ) $(TECH_LEF) $(LAYOUT_DIR)/final.def \
	  $(LAYOUT_DIR)/final.gds $(FIGURE_SPEF) $(LAYOUT_DIR)/reports/congestion.rpt)

$(PICTURE_BUILD)/risk_figures.rpt: $(PICTURE_BUILD)/stamps/risk_figures.sha
	@echo "risk figures: $(LAYOUT_DIR)/final.def with $(FIGURE_SPEF)"
	$(LAYOUT_VIEWS) FIGURE_SPEF=$(FIGURE_SPEF) CONGESTION_REPORT=$(LAYOUT_DIR)/reports/congestion.rpt \
	  openroad -no_init -no_splash -threads $(PICTURE_THREADS) -exit scripts/risk_figures.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	python3 scripts/check_stack.py --def $(LAYOUT_DIR)/final.def --gds $(LAYOUT_DIR)/final.gds --lef $(TECH_LEF) \
	  --kit-lef $(KIT)/lef/asap7_tech_1x_201209.lef --kit-lyt $(KIT)/KLayout/asap7.lyt > $@.stack 2>&1 \
	  || { cat $@.stack; exit 1; }
	@{ sed -n '/^risk figures: /,/^risk figures: done/p' $@.log | grep -v '^\[\|^layout:'; echo; echo "grid share of the tracks"; \
	  sed -n '/^layer /,/^stack check:/p' $@.stack; } > $@.new
	@grep -q '^risk figures: done' $@.new || { echo "risk figures: the report is incomplete, see $@.log"; exit 1; }
	@mv $@.new $@; cat $@

risk-figures: $(PICTURE_BUILD)/risk_figures.rpt

# The figures must stop on a congestion report that holds other markers, and on parasitics
# whose names the design lacks
RISK_CASES := congestion_short:CONGESTION_REPORT=tests/cases/risk_congestion_short.txt \
              spef_unknown_net:FIGURE_SPEF=tests/cases/risk_spef_unknown_net.spef

risk-figures-bad: | $(LAYOUT_DIR)/final.def
	@mkdir -p $(PICTURE_BUILD)
	@for case in $(RISK_CASES); do \
	  name=risk_$${case%%:*}; log=$(PICTURE_BUILD)/$$name.log; \
	  if env $(LAYOUT_VIEWS) FIGURE_SPEF=$(FIGURE_SPEF) CONGESTION_REPORT=$(LAYOUT_DIR)/reports/congestion.rpt $${case#*:} \
	    openroad -no_init -no_splash -threads $(PICTURE_THREADS) -exit scripts/risk_figures.tcl > $$log 2>&1; then \
	    echo "$$name: the figures passed a bad case"; exit 1; \
	  fi; \
	  grep -m1 -E '^(risk figures: FAIL|Error: .*layout: )' $$log || { echo "$$name: stopped for another reason, see $$log"; exit 1; }; \
	  echo "$$name: refused as it must be"; \
	done

# Routing margin at the macro pins
# The floorplan is routed again from placements that differ from the flow's for a stated reason, each in a
# build folder of its own, and every one must end with no violation. The bad case routes the placement that
# gave 37 violations before the M5 strips, without them, and must leave violations.
MARGIN_BUILD := $(BUILD)/margin
MARGIN_CASES := first_margins enable_kept hold_10ps

.PHONY: route-margin route-margin-bad

$(MARGIN_BUILD)/%/result.txt: FORCE | $(SYNTH_NETLIST) $(TECH_STAMP)
	@mkdir -p $(@D)
	@echo "route margin: $*"
	@status=0; $(MAKE) --no-print-directory FLOW_BUILD=$(@D)/flow FLOW_CASE_SETTINGS=tests/cases/route_margin_$*.tcl \
	  $(@D)/flow/6_route.odb > $(@D)/make.log 2>&1 || status=$$?; \
	report=$(@D)/flow/reports/route_drc.rpt; \
	test -f $$report || { tail -n 20 $(@D)/make.log; echo "route margin: $* left no violation report"; exit 1; }; \
	count=$$(grep -c '^violation type' $$report || true); \
	echo "route margin: $*: $$count violations after detailed routing, stage status $$status" | tee $@

route-margin: $(FLOW_BUILD)/6_route.odb $(foreach case,$(MARGIN_CASES),$(MARGIN_BUILD)/$(case)/result.txt)
	@count=$$(grep -c '^violation type' $(FLOW_REPORTS)/route_drc.rpt || true); \
	echo "route margin: flow placement: $$count violations after detailed routing"; test "$$count" -eq 0
	@for case in $(MARGIN_CASES); do \
	  grep -q ': 0 violations after detailed routing, stage status 0$$' $(MARGIN_BUILD)/$$case/result.txt \
	    || { echo "route margin: FAIL at $$case"; exit 1; }; \
	done
	@echo "route margin: PASS, the flow's placement and $(words $(MARGIN_CASES)) more routed clean"

route-margin-bad: $(MARGIN_BUILD)/no_keepout/result.txt
	@if grep -q ': 0 violations after' $<; then echo "route margin: the bad case routed clean"; exit 1; fi
	@echo "route margin: bad case refused as it must be"
