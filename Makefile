# tx_scoreboard

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
SDC_FUNC := constraints/func/tx_scoreboard.sdc

# Design to build
# The released block has four paths per connection. VARIANT=8path builds the eight-path derivative from
# the same RTL, with its own design description, sign-off configuration, pin order and build folder.
# VARIANT=eco1, 8path_eco1 and 8path_eco2 are ECOs on routed layouts, made from patched copies of the RTL
# (eco/variants.mk).
VARIANT ?=
ifeq ($(VARIANT),)
BUILD := build
DESIGN_JSON := design.json
SIGNOFF_NAME := tx_scoreboard
PIN_ORDER := flow/pin_order.cfg
else
BUILD := build/$(VARIANT)
DESIGN_JSON := design_$(VARIANT).json
SIGNOFF_NAME := tx_scoreboard_$(VARIANT)
PIN_ORDER := flow/pin_order$(patsubst %,_%,$(filter 8path,$(subst _, ,$(VARIANT)))).cfg
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)
SDC_SHIFT := constraints/shift/tx_scoreboard.sdc

.PHONY: all tech tech-check tech-check-cases FORCE
all: synth

# Content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash changes, so a stage reruns when
# the content of an input changes and not when its date does.
define hash_stamp
	@mkdir -p $(@D)
	@list="$$(sha256sum $(1) < /dev/null)"; sum="$$(sha256sum <<< "$$list")"; \
	  [ "$$sum" = "$$(cat $@ 2>/dev/null)" ] || echo "$$sum" > $@
endef

# RTL files and defines of the design description
design_files = $(shell echo 'package require json; puts [join [dict get [json::json2dict [read [open $(1)]]] files]]' | tclsh)
design_defines = $(shell echo 'package require json; set d [json::json2dict [read [open $(1)]]]; \
  if {[dict exists $$d defines]} { dict for {k v} [dict get $$d defines] { puts -nonewline "$$k=$$v " } }' | tclsh)
RTL_DEFINES = $(call design_defines,$(DESIGN_JSON))

include eco/variants.mk
include tech/tech.mk
include tools/tools.mk
include tools/sim.mk
include tb/sweep.mk
include tb/bench_bad.mk
include scripts/scan.mk
include model/model.mk
-include flow/flow.mk
include scripts/handoff.mk
include scripts/top.mk
include scripts/top_layout.mk
include eco/eco.mk

# Test command of CI
# For each design, the function checks need only the sources, coverage included since the RTL freeze. The flow
# runs through global placement with its gates, the placed netlist is proved equal to the RTL, and the early
# sign-off judges the placed DEF. The released block and the eight-path derivative run side by side, each on
# half of the cores, once the shared technology is derived. Each design's part is followed by the bench and
# coverage of its last ECO, on that ECO's patched sources; the ECOs' mutants run in their whole sign-off.
SIGNOFF_CORES ?= 8

.PHONY: test test-design test-function test-early

TEST_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
TEST_ECO_CHECKS := lock,design,bench,coverage

test-function: $(TECH_STAMP)
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

test-early: $(FLOW_BUILD)/3_global_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_global_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

test-design: test-function ci-flow
	$(MAKE) equivalence NETLIST=$(FLOW_BUILD)/3_global_place.v
	$(MAKE) test-early

TEST_LOGS := build/test

test: $(TECH_STAMP)
	$(MAKE) tech-check
	@mkdir -p $(TEST_LOGS)
	@rm -f $(TEST_LOGS)/*.status
	@start=$$(date +%s); \
	{ code=0; $(MAKE) SIGNOFF_CORES=7 SYNTH_THREADS=4 test-design > $(TEST_LOGS)/released.log 2>&1 || code=$$?; \
	  echo $$code > $(TEST_LOGS)/released.status; echo "test: released block done after $$(( $$(date +%s) - start )) s"; \
	  code=0; $(MAKE) VARIANT=eco1 SIGNOFF_CORES=7 TEST_FUNCTION_CHECKS=$(TEST_ECO_CHECKS) test-function \
	    > $(TEST_LOGS)/eco1.log 2>&1 || code=$$?; \
	  echo $$code > $(TEST_LOGS)/eco1.status; \
	  echo "test: ECO of the released block done after $$(( $$(date +%s) - start )) s"; } & first=$$!; \
	{ code=0; $(MAKE) VARIANT=8path SIGNOFF_CORES=7 SYNTH_THREADS=4 test-design > $(TEST_LOGS)/derivative.log 2>&1 \
	    || code=$$?; \
	  echo $$code > $(TEST_LOGS)/derivative.status; echo "test: derivative done after $$(( $$(date +%s) - start )) s"; \
	  code=0; $(MAKE) VARIANT=8path_eco2 SIGNOFF_CORES=7 TEST_FUNCTION_CHECKS=$(TEST_ECO_CHECKS) test-function \
	    > $(TEST_LOGS)/8path_eco2.log 2>&1 || code=$$?; \
	  echo $$code > $(TEST_LOGS)/8path_eco2.status; \
	  echo "test: second ECO of the derivative done after $$(( $$(date +%s) - start )) s"; } & second=$$!; \
	wait $$first || true; wait $$second || true; \
	status=0; \
	for name in released eco1 derivative 8path_eco2; do \
	  echo "== $$name"; cat $(TEST_LOGS)/$$name.log; \
	  [ "$$(cat $(TEST_LOGS)/$$name.status 2>/dev/null)" = 0 ] || { echo "test: $$name failed"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || { echo "test: FAIL"; exit 1; }
	@echo "test: PASS"

# Sign-off of the block from a clean checkout
# The layout is rebuilt to GDS, the project's own scripts judge what the sign-off command does not measure,
# the hand-off views are written again for the command to compare with the committed ones, and the command
# then judges everything else in both modes and at both corners.
.PHONY: signoff own-checks

OWN_CHECKS := stack-check layout-figures layout-pictures scan-shift scan-shift-bad bench-four-state handoff

own-checks: flow-final
	$(MAKE) $(OWN_CHECKS)

SIGNOFF_FLAGS ?=

signoff: own-checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Eight-path derivative: any target in its own build folder, as make signoff-8path
%-8path: FORCE
	$(MAKE) VARIANT=8path $*

# ECOs, as make signoff-eco1, signoff-8path-eco1 or signoff-8path-eco2
%-eco1: FORCE
	$(MAKE) VARIANT=eco1 $*

%-8path-eco1: FORCE
	$(MAKE) VARIANT=8path_eco1 $*

%-8path-eco2: FORCE
	$(MAKE) VARIANT=8path_eco2 $*

# Hand-off views for integration, from the layout in HANDOFF_LAYOUT (build/flow unless given)
.PHONY: handoff

handoff: handoff-views handoff-checks
	@echo "handoff: views in $(HANDOFF_DIR), from $(HANDOFF_LAYOUT)"
