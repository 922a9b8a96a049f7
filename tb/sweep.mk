# Seed sweeps of the sustained runs

SWEEP_SEEDS ?= 100
SWEEP_TESTS ?= same_conn workload
SWEEP_JOBS ?= 4
SWEEP_DIR ?= $(BUILD)/sweep
SWEEP_TIMEOUT ?= 300

SWEEP_RESULTS = $(foreach test,$(SWEEP_TESTS),$(foreach seed,$(shell seq 1 $(SWEEP_SEEDS)),\
	$(SWEEP_DIR)/runs/$(test)-$(seed).result))

.PHONY: sweep sweep-runs

# Run one seed and judge its log as the bench target does
# A run that times out, crashes or prints no acknowledgment figure fails.
$(SWEEP_DIR)/runs/%.result: $(SIM_VERILATOR)
	@mkdir -p $(@D)
	@test=$$(echo $* | sed 's/-[0-9]*$$//'); seed=$$(echo $* | sed 's/.*-//'); log=$(@D)/$*.log; \
	status=0; timeout $(SWEEP_TIMEOUT) $(SIM_VERILATOR) +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD_NS) \
	  > $$log 2>&1 || status=$$?; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 || true); \
	figure=$$(grep -E '^FIGURE ([a-z_]+_)?ack_per_cycle ' $$log | tail -1 | cut -d' ' -f3 || true); \
	verdict=FAIL; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -n "$$figure" ] && ! grep -qE '$(SIM_FAILURE)' $$log; \
	then verdict=PASS; fi; \
	reason=$$(grep -m1 -E '$(SIM_FAILURE)' $$log || true); \
	[ $$status -eq 0 ] || reason="exit status $$status $$reason"; \
	[ -n "$$figure" ] || { figure=none; reason="no ack_per_cycle figure $$reason"; }; \
	echo "sweep: $$test seed $$seed $$verdict ack_per_cycle $$figure"; \
	echo "$$test $$seed $$verdict $$figure $$reason" > $@

sweep-runs: $(SWEEP_RESULTS)

# Every seed of every test, then a count of the failures
sweep: $(SIM_VERILATOR)
	@rm -rf $(SWEEP_DIR)/runs
	@mkdir -p $(SWEEP_DIR)
	@echo "sweep: $(SWEEP_SEEDS) seeds of $(SWEEP_TESTS) on $(SIM_VERILATOR), $(SWEEP_JOBS) at a time"
	@$(MAKE) --no-print-directory -j $(SWEEP_JOBS) sweep-runs
	@summary=$(SWEEP_DIR)/summary.txt; failed=0; \
	echo "binary $(SIM_VERILATOR)" > $$summary; \
	for test in $(SWEEP_TESTS); do \
	  results=$$(for seed in $$(seq 1 $(SWEEP_SEEDS)); do result=$(SWEEP_DIR)/runs/$$test-$$seed.result; \
	    if [ -s $$result ]; then cat $$result; else echo "$$test $$seed FAIL none no result"; fi; done); \
	  runs=$$(echo "$$results" | wc -l); \
	  failures=$$(echo "$$results" | awk '$$3 != "PASS" {print $$2}' | tr '\n' ' '); \
	  count=$$(echo $$failures | wc -w); \
	  worst=$$(echo "$$results" | awk '$$4 != "none"' | sort -k4,4g -k3,3 | head -1 | awk '{print $$4 " (seed " $$2 ")"}'); \
	  line="$$test: $$count of $$runs seeds failed$${failures:+ (seeds $${failures% })}, worst ack_per_cycle $${worst:-none}"; \
	  echo "sweep: $$line"; echo "$$line" >> $$summary; \
	  echo "$$results" | awk '$$3 != "PASS"' | cut -d' ' -f2,5- | sed "s/^/  $$test seed /" | tee -a $$summary; \
	  failed=$$((failed + count)); \
	done; \
	echo "sweep: summary in $$summary"; \
	if [ $$failed -gt 0 ]; then echo "sweep: FAIL, $$failed runs failed"; exit 1; fi; \
	echo "sweep: PASS"

# The sweep must refuse the credit without the scanner backlog
SWEEP_CASE ?= tests/cases/sweep_plain_credit.sed
SWEEP_CASE_DIR = $(SWEEP_DIR)/plain-credit

.PHONY: sweep-bad

sweep-bad:
	@mkdir -p $(SWEEP_CASE_DIR)/rtl
	@sed -f $(SWEEP_CASE) rtl/ack_aligner.sv > $(SWEEP_CASE_DIR)/rtl/ack_aligner.sv
	@if cmp -s rtl/ack_aligner.sv $(SWEEP_CASE_DIR)/rtl/ack_aligner.sv; then \
	  echo "sweep-bad: FAIL, $(SWEEP_CASE) changed nothing"; exit 1; fi
	@echo "sweep-bad: sweeping the bench built with $(SWEEP_CASE)"
	@rm -f $(SWEEP_CASE_DIR)/summary.txt
	@$(MAKE) --no-print-directory sweep SIM_DIR=$(SWEEP_CASE_DIR)/bench SWEEP_DIR=$(SWEEP_CASE_DIR) \
	  SIM_RTL="$(patsubst rtl/ack_aligner.sv,$(SWEEP_CASE_DIR)/rtl/ack_aligner.sv,$(SIM_RTL))" || true
	@if grep -qE '^[a-z_]+: [1-9][0-9]* of [0-9]+ seeds failed' $(SWEEP_CASE_DIR)/summary.txt 2>/dev/null; then \
	  echo "sweep-bad: PASS, the sweep refused the case"; \
	else echo "sweep-bad: FAIL, the sweep did not refuse the case or did not run"; exit 1; fi
