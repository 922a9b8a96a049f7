# Trial top for timing the block in place

TOP_DIR := $(BUILD)/top
TOP_LOGS := $(TOP_DIR)/logs
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_CORNERS := SS TT FF
TOP_TARGET := make top-timing$(if $(VARIANT),-$(subst _,-,$(VARIANT)))

# A model may lie this far above the flat slack at a port (optimistic) or below it (pessimistic), in ps
TOP_OPTIMISTIC := 2
TOP_PESSIMISTIC := 10

TOP_ENV = TECH_DIR=$(TECH_DIR) TOP_DIR=$(TOP_DIR) TOP_LAYOUT=$(HANDOFF_LAYOUT) TOP_VIEWS=$(HANDOFF_DIR) \
  TOP_BLOCK_SDC=$(SDC_FUNC) THREADS=$(HANDOFF_THREADS)

.PHONY: top-timing top-timing-bad

# Run the timing script for one view and corner, with its log
define top_run
	@test -n "$(PNR)" || { echo "top: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(TOP_LOGS)
	@start=$$(date +%s); status=0; \
	$(TOP_ENV) $(2) $(PNR) -threads $(HANDOFF_THREADS) -exit flow/top_timing.tcl > $(TOP_LOGS)/$(1).log 2>&1 \
	  || status=$$?; \
	grep -E '^top: ' $(TOP_LOGS)/$(1).log | tail -n 3 || true; \
	if [ $$status -ne 0 ]; then tail -n 20 $(TOP_LOGS)/$(1).log; fi; \
	echo "top: $(1) took $$(( $$(date +%s) - start )) s, log $(TOP_LOGS)/$(1).log"; \
	exit $$status
endef

# Top netlist and its stand-in parasitics
$(TOP_STAMPS)/netlist.sha: FORCE | $(HANDOFF_LAYOUT)/final.v
	$(call hash_stamp,scripts/top_netlist.tcl $(HANDOFF_LAYOUT)/final.v)

$(TOP_DIR)/tx_scoreboard_top.v: $(TOP_STAMPS)/netlist.sha
	@mkdir -p $(TOP_DIR)
	tclsh scripts/top_netlist.tcl $(HANDOFF_LAYOUT)/final.v $(TOP_DIR)/tx_scoreboard_top '$(TOP_TARGET)'

$(TOP_DIR)/tx_scoreboard_top.spef: $(TOP_DIR)/tx_scoreboard_top.v ;

# Each view at each corner
# The model view balances its neighbours to the flat view's clock arrival, so it follows the flat view.
$(TOP_STAMPS)/timing.sha: FORCE | $(HANDOFF_LAYOUT)/final.v
	$(call hash_stamp,flow/top_timing.tcl $(SDC_FILES) $(HANDOFF_LAYOUT)/final.v)

$(TOP_DIR)/timing/block_%.txt: $(TOP_STAMPS)/timing.sha $(HANDOFF_DIR)/spef/%.spef
	$(call top_run,block_$*,CORNER=$* VIEW=block)

$(TOP_DIR)/timing/flat_%.txt: $(TOP_STAMPS)/timing.sha $(HANDOFF_DIR)/spef/%.spef $(TOP_DIR)/tx_scoreboard_top.spef
	$(call top_run,flat_$*,CORNER=$* VIEW=flat)

$(TOP_DIR)/timing/model_%.txt: $(TOP_DIR)/timing/flat_%.txt $(HANDOFF_DIR)/tx_scoreboard_%.lib
	$(call top_run,model_$*,CORNER=$* VIEW=model)

TOP_TIMED := $(foreach view,block flat model,$(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/timing/$(view)_$(corner).txt))

top-timing: $(TOP_TIMED)
	@mkdir -p $(TOP_DIR)/reports
	tclsh scripts/compare_top.tcl $(TOP_DIR)/timing $(TOP_OPTIMISTIC) $(TOP_PESSIMISTIC) $(TOP_CORNERS) \
	  > $(TOP_DIR)/reports/top_compare.rpt 2>&1 || { cat $(TOP_DIR)/reports/top_compare.rpt; exit 1; }
	@cat $(TOP_DIR)/reports/top_compare.rpt

# A case line "model CORNER OTHER" times the top at CORNER with OTHER's model, which the comparison must refuse.
TOP_CASES := $(wildcard tests/cases/top_model_*.txt)

top-timing-bad: $(TOP_TIMED)
	@test -n "$(TOP_CASES)" || { echo "top: no bad cases"; exit 1; }
	@for case in $(TOP_CASES); do \
	  name=$$(basename $$case .txt); \
	  folder=$(TOP_DIR)/cases/$$name; \
	  expect=$$(sed -n 's/^# Refused by: *//p' $$case); \
	  test -n "$$expect" || { echo "$$name: names no corner"; exit 1; }; \
	  rm -rf $$folder; mkdir -p $$folder; cp $(TOP_TIMED) $$folder/; \
	  edits=0; \
	  while read -r word corner other; do \
	    case "$$word" in \
	      ''|'#'*) ;; \
	      model) \
	        $(MAKE) --no-print-directory top-timing-other TOP_CORNER=$$corner TOP_MODEL_CORNER=$$other || exit 1; \
	        cp $(TOP_DIR)/timing/model_$${corner}_$$other.txt $$folder/model_$$corner.txt; edits=$$(( edits + 1 )) ;; \
	      *) echo "$$name: line not read: $$word $$corner $$other"; exit 1 ;; \
	    esac; \
	  done < $$case; \
	  test $$edits -gt 0 || { echo "$$name: the case changes nothing"; exit 1; }; \
	  if tclsh scripts/compare_top.tcl $$folder $(TOP_OPTIMISTIC) $(TOP_PESSIMISTIC) $$expect > $$folder.log 2>&1; then \
	    echo "$$name: the comparison passed a wrong model"; exit 1; \
	  fi; \
	  grep "^FAIL $$expect:" $$folder.log || { echo "$$name: the $$expect comparison did not fail"; exit 1; }; \
	  echo "$$name: refused as it must be"; \
	done

# The model of TOP_MODEL_CORNER timed at TOP_CORNER
.PHONY: top-timing-other
top-timing-other: $(TOP_DIR)/timing/flat_$(TOP_CORNER).txt $(HANDOFF_DIR)/tx_scoreboard_$(TOP_MODEL_CORNER).lib
	$(call top_run,model_$(TOP_CORNER)_$(TOP_MODEL_CORNER),CORNER=$(TOP_CORNER) VIEW=model MODEL_CORNER=$(TOP_MODEL_CORNER))
