# Bench runs in Verilator and Poppy

SIM_DIR := $(BUILD)/bench
SIM_JOBS := 4
SIM_PERIOD_NS := 1.25
SIM_SECONDS := 40
SIM_START_SEED := 7
SIM_TOP := tx_scoreboard_tb
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Sources, runs and defines come from the design description once it exists
SIM_DESIGN ?= $(or $(DESIGN_JSON),design.json)
sim_json = $(shell python3 -c 'import json; design = json.load(open("$(SIM_DESIGN)")); print($(1))')
ifneq ($(wildcard $(SIM_DESIGN)),)
SIM_RTL := $(call sim_json," ".join(design["files"]))
SIM_BENCH := $(call sim_json," ".join(design["bench"]["files"]))
SIM_RUNS := $(call sim_json," ".join(run.replace(" ", ",") for run in design["bench"]["plusargs"]))
SIM_DEFINES := $(call sim_json," ".join("+define+" + entry for table in (design, design["bench"])\
	for entry in (lambda defines: [f"{name}={value}" for name, value in defines.items()]\
	if isinstance(defines, dict) else list(defines))(table.get("defines") or {})))
else
SIM_RTL := $(wildcard rtl/*.sv)
SIM_BENCH := tb/scoreboard_model.sv tb/tx_scoreboard_tb.sv
SIM_RUNS := +test=workload +test=same_conn +test=latency +test=reorder +test=wrap_window +test=backpressure \
	+test=registers +test=core_reset +test=reg_reset +test=both_resets +test=random,+seed=1 +test=sessions
endif
SIM_RTL += $(filter-out $(SIM_RTL),$(wildcard rtl/sim/*.sv))
SIM_DEFINES ?=

SIM_VERILATOR := $(SIM_DIR)/verilator/V$(SIM_TOP)
SIM_POPPY := poppy sim -f $(SIM_DIR)/poppy.f --top $(SIM_TOP) --threads 1 --timescale 1ns/1ps $(SIM_DEFINES) \
	--cache $(SIM_DIR)/poppy-cache
SIM_POPPY_START := $(SIM_POPPY) --two-state=random:$(SIM_START_SEED) --two-state-module tx_scoreboard
SIM_FAILURE := BENCH FAIL|%Error|[Ee]rror:|ERROR|[Aa]ssertion failed

# Run option that lets a run go on past failed RTL assertions, so that a bad case is judged by the bench's checks
# at the ports, as in a netlist run
SIM_CONTINUE := +verilator+error+limit+1000

# Judge each log as sign-off does: the last BENCH line passes, nothing fails and the run exits cleanly.
# Arguments: tool, command before the plusargs, runs, log name suffix, time budget in seconds or 0.
define sim_runs
	@failed=0; total=0; \
	for run in $(3); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(SIM_DIR)/logs/$(1)$(4)-$$(echo $$run | tr -d '+' | tr ',=' '-_').log; \
	  start=$$(date +%s%N); \
	  status=0; $(2) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  spent=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + spent)); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	  verdict=FAIL; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE '$(SIM_FAILURE)' $$log; then verdict=PASS; fi; \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	  figures=$$(grep -E '^FIGURE' $$log | grep -v '^FIGURE cycles' | cut -d' ' -f2- | tr '\n' ' ' || true); \
	  printf '%s: %-24s %s %6d ms  %s\n' $(1)$(4) "$$args" $$verdict $$spent "$$figures"; \
	  [ $$verdict = PASS ] || { grep -m3 -E '$(SIM_FAILURE)' $$log | sed 's/^/    /' || true; }; \
	done; \
	echo "$(1)$(4): $$failed failed, $$total ms in all"; \
	if [ $(5) -gt 0 ] && [ $$total -gt $$(( $(5) * 1000 )) ]; then \
	  echo "$(1)$(4): over the budget of $(5) s"; failed=$$((failed + 1)); fi; \
	if [ $$failed -gt 0 ]; then echo "$(1)$(4) $$failed" >> $(SIM_DIR)/logs/failures; fi
endef

# Start a target's runs, and end it with every failure counted
sim_start = @mkdir -p $(SIM_DIR)/logs; rm -f $(SIM_DIR)/logs/failures
sim_verdict = @if [ -s $(SIM_DIR)/logs/failures ]; then echo "bench: FAIL"; exit 1; else echo "bench: PASS"; fi

.PHONY: bench bench-four-state bench-build sim-force

bench-build: $(SIM_VERILATOR)

# Rebuild when the defines change
$(SIM_DIR)/defines: sim-force
	@mkdir -p $(SIM_DIR)
	@echo '$(SIM_DEFINES)' | cmp -s - $@ || echo '$(SIM_DEFINES)' > $@

sim-force:

$(SIM_VERILATOR): $(SIM_RTL) $(SIM_BENCH) tools/sim.mk $(SIM_DIR)/defines
	@mkdir -p $(SIM_DIR)
	@echo "bench: building $(SIM_TOP) with Verilator"
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator --build-jobs $(SIM_JOBS) $(SIM_DEFINES) \
	  $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) > $(SIM_DIR)/verilator-build.log 2>&1 \
	  || { grep -m20 -E '%Error' $(SIM_DIR)/verilator-build.log; exit 1; }

# Every run in Verilator, as sign-off runs them
bench: $(SIM_VERILATOR)
	$(sim_start)
	$(call sim_runs,verilator,$(SIM_VERILATOR),$(SIM_RUNS),,$(SIM_SECONDS))
	$(sim_verdict)

$(SIM_DIR)/poppy.f: $(SIM_RTL) $(SIM_BENCH) tools/sim.mk
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) > $@

# Every run in four states, then both resets from a random two-state start of the block
bench-four-state: $(SIM_DIR)/poppy.f
	$(sim_start)
	$(call sim_runs,poppy,$(SIM_POPPY),$(SIM_RUNS),,0)
	$(call sim_runs,poppy,$(SIM_POPPY_START),+test=both_resets,-random-start,0)
	$(sim_verdict)

# Scan shift simulation of the netlist in the four-state simulator, one process for all chains
SCAN_SIMULATOR := poppy sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --cache {build}/cache
SCAN_GROUPS := 1
