# Trial top in layout on the block's abstract

TOP_LAYOUT := $(TOP_DIR)/layout
TOP_LAYOUT_THREADS := 4
TOP_LAYOUT_CASES := $(wildcard tests/cases/top_layout_*.sed tests/cases/top_layout_*.tcl)

TOP_LAYOUT_ENV = TECH_DIR=$(TECH_DIR) TECH_LEF=$(TECH_LEF) FLOW_DIR=flow PIN_ORDER=$(PIN_ORDER) \
  TOP_NETLIST=$(TOP_DIR)/tx_scoreboard_top.v THREADS=$(TOP_LAYOUT_THREADS)

.PHONY: top-layout top-layout-bad

# Run the layout script on one abstract into one folder, with its log
# Arguments: label, folder, abstract, further variables.
define top_layout_run
	@test -n "$(PNR)" || { echo "top layout: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(2)
	@start=$$(date +%s); status=0; \
	$(TOP_LAYOUT_ENV) TOP_LAYOUT_DIR=$(2) TOP_ABSTRACT=$(3) $(4) \
	  $(PNR) -threads $(TOP_LAYOUT_THREADS) -exit flow/top_layout.tcl > $(2)/layout.log 2>&1 || status=$$?; \
	grep -E '^top layout: (PASS|FAIL|wire)' $(2)/layout.log || true; \
	if [ $$status -ne 0 ]; then tail -n 5 $(2)/layout.log; fi; \
	echo "top layout: $(1) took $$(( $$(date +%s) - start )) s, log $(2)/layout.log"; \
	exit $$status
endef

# Floorplan, placement, routing and checks
$(TOP_STAMPS)/layout.sha: FORCE | $(HANDOFF_LEF) $(TOP_DIR)/tx_scoreboard_top.v
	$(call hash_stamp,flow/top_layout.tcl flow/settings.tcl flow/pin_order.tcl $(PIN_ORDER) $(FLOW_VARIANT_SETTINGS) \
	  $(HANDOFF_LEF) $(TOP_DIR)/tx_scoreboard_top.v $(TECH_LEF) $(TECH_DIR)/openRoad/make_tracks.tcl \
	  $(foreach vt,R L SL,$(TECH_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef))

$(TOP_LAYOUT)/reports/checks.rpt: $(TOP_STAMPS)/layout.sha
	$(call top_layout_run,layout,$(TOP_LAYOUT),$(HANDOFF_LEF),)

$(TOP_LAYOUT)/top.def: $(TOP_LAYOUT)/reports/checks.rpt ;

# Pictures of the routed top, drawn by the open viewer
$(TOP_LAYOUT)/top_routed.png: $(TOP_LAYOUT)/top.def scripts/top_layout_picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH_DIR) TECH_LEF=$(TECH_LEF) TOP_LAYOUT_DIR=$(TOP_LAYOUT) \
	  TOP_ABSTRACT=$(HANDOFF_LEF) openroad -no_init -no_splash -threads $(TOP_LAYOUT_THREADS) \
	  scripts/top_layout_picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_LAYOUT)/picture.log; exit 1; }
	@grep '^top pictures:' $(TOP_LAYOUT)/picture.log

top-layout: $(TOP_LAYOUT)/reports/checks.rpt $(TOP_LAYOUT)/top_routed.png
	@cat $(TOP_LAYOUT)/reports/checks.rpt

# Each case must be refused by the checks that its line "# Refused by:" names
# A .sed case edits a copy of the abstract; a .tcl case edits the routed design before the checks.
top-layout-bad: $(TOP_LAYOUT)/reports/checks.rpt
	@test -n "$(TOP_LAYOUT_CASES)" || { echo "top layout: no bad cases"; exit 1; }
	@for case in $(TOP_LAYOUT_CASES); do \
	  name=$$(basename $${case%.*}); \
	  folder=$(TOP_LAYOUT)/cases/$$name; \
	  expect=$$(sed -n 's/^# Refused by: *//p' $$case); \
	  test -n "$$expect" || { echo "$$name: names no check"; exit 1; }; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  abstract=$(HANDOFF_LEF); edit=; \
	  case $$case in \
	    *.sed) abstract=$$folder/tx_scoreboard.lef; sed -f $$case $(HANDOFF_LEF) > $$abstract; \
	           if cmp -s $(HANDOFF_LEF) $$abstract; then echo "$$name: the case changes nothing"; exit 1; fi ;; \
	    *.tcl) edit=$$case ;; \
	  esac; \
	  echo "top layout: case $$name"; \
	  if $(MAKE) --no-print-directory top-layout-case TOP_CASE_DIR=$$folder TOP_CASE_ABSTRACT=$$abstract \
	      TOP_CASE_EDIT=$$edit > $$folder.log 2>&1; then \
	    cat $$folder.log; echo "$$name: the checks passed a bad layout"; exit 1; \
	  fi; \
	  for check in $$expect; do \
	    grep "^top layout: FAIL $$check:" $$folder/layout.log || { echo "$$name: the $$check check did not fail"; exit 1; }; \
	  done; \
	  echo "$$name: refused as it must be"; \
	done

.PHONY: top-layout-case
top-layout-case:
	$(call top_layout_run,case,$(TOP_CASE_DIR),$(TOP_CASE_ABSTRACT),TOP_LAYOUT_CASE=$(TOP_CASE_EDIT))

# Timing of the routed top
# The flat and model views take the routed top's extracted wires in place of the stand-in ones; the block alone is
# the same as for the netlist top.
TOP_ROUTED := $(TOP_DIR)/routed
TOP_ROUTED_WIRES = TOP_DIR=$(TOP_ROUTED) TOP_NETLIST=$(TOP_DIR)/tx_scoreboard_top.v TOP_SPEF=$(TOP_LAYOUT)/top.spef

.PHONY: top-timing-routed

$(TOP_LAYOUT)/top.spef: $(TOP_LAYOUT)/reports/checks.rpt ;

$(TOP_ROUTED)/timing/block_%.txt: $(TOP_DIR)/timing/block_%.txt
	@mkdir -p $(@D)
	cp $< $@

$(TOP_ROUTED)/timing/flat_%.txt: $(TOP_STAMPS)/timing.sha $(HANDOFF_DIR)/spef/%.spef $(TOP_LAYOUT)/top.spef
	$(call top_run,routed_flat_$*,CORNER=$* VIEW=flat $(TOP_ROUTED_WIRES))

$(TOP_ROUTED)/timing/model_%.txt: $(TOP_ROUTED)/timing/flat_%.txt $(HANDOFF_DIR)/tx_scoreboard_%.lib
	$(call top_run,routed_model_$*,CORNER=$* VIEW=model $(TOP_ROUTED_WIRES))

TOP_ROUTED_TIMED := $(foreach view,block flat model,$(foreach corner,$(TOP_CORNERS),$(TOP_ROUTED)/timing/$(view)_$(corner).txt))

top-timing-routed: $(TOP_ROUTED_TIMED)
	@mkdir -p $(TOP_ROUTED)/reports
	tclsh scripts/compare_top.tcl $(TOP_ROUTED)/timing $(TOP_OPTIMISTIC) $(TOP_PESSIMISTIC) $(TOP_CORNERS) \
	  > $(TOP_ROUTED)/reports/top_compare.rpt 2>&1 || { cat $(TOP_ROUTED)/reports/top_compare.rpt; exit 1; }
	@cat $(TOP_ROUTED)/reports/top_compare.rpt
