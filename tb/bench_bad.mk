# Bad cases of the bench

BENCH_BAD_DIR = $(BUILD)/bench-bad
BENCH_BAD_NAMES := hold window maxima

# Backlog count that wraps past 2,047, judged at the ports
bench_bad_hold_patch := tests/cases/bench_backlog_hold_removed.patch
bench_bad_hold_runs = +test=backpressure,$(SIM_CONTINUE)
bench_bad_hold_expect := cancelled backlog: [0-9]+ small vectors accepted while the head held its entry

# Reopen window moved, so the cancelled backlog case no longer reaches the wrap
bench_bad_window_patch := tests/cases/bench_backlog_reopen_gap_5.patch
bench_bad_window_runs := +test=backpressure
bench_bad_window_expect := cancelled backlog: the backlog rebuilt from the ports peaked at [0-9]+, not past 2055

# Only one path's maximum moved by each acknowledgment
bench_bad_maxima_patch := tests/cases/bench_one_maximum_per_ack.patch
bench_bad_maxima_runs := +test=all_maxima
bench_bad_maxima_expect := all maxima, second acknowledgment: descriptor

# Patch a copy of the RTL and the bench, run the named tests on it, and pass only when the bench fails with the
# expected message. Unchanged files keep their dates, so the copy is rebuilt only when a source has changed.
define bench_bad_rule
.PHONY: bench-bad-$(1)

bench-bad-$(1):
	@mkdir -p $(BENCH_BAD_DIR)/$(1)
	@rm -rf $(BENCH_BAD_DIR)/$(1)/rtl $(BENCH_BAD_DIR)/$(1)/tb $(BENCH_BAD_DIR)/$(1)/bench/logs
	@cp -rp rtl tb $(BENCH_BAD_DIR)/$(1)/
	@patch -s -p1 -F0 -d $(BENCH_BAD_DIR)/$(1) < $(bench_bad_$(1)_patch) \
	  || { echo "bench-bad-$(1): FAIL, $(bench_bad_$(1)_patch) does not apply"; exit 1; }
	@echo "bench-bad-$(1): running $(bench_bad_$(1)_runs) on the bench built with $(bench_bad_$(1)_patch)"
	@$(MAKE) --no-print-directory bench SIM_DIR=$(BENCH_BAD_DIR)/$(1)/bench \
	  SIM_RTL="$(patsubst rtl/%,$(BENCH_BAD_DIR)/$(1)/rtl/%,$(SIM_RTL))" \
	  SIM_BENCH="$(patsubst tb/%,$(BENCH_BAD_DIR)/$(1)/tb/%,$(SIM_BENCH))" \
	  SIM_RUNS="$(bench_bad_$(1)_runs)" || true
	@line=$$$$(grep -hE -m1 'BENCH FAIL .*$(bench_bad_$(1)_expect)' $(BENCH_BAD_DIR)/$(1)/bench/logs/*.log || true); \
	if [ -n "$$$$line" ]; then echo "bench-bad-$(1): PASS, the bench refused the case"; echo "    $$$$line"; \
	else echo "bench-bad-$(1): FAIL, the bench did not fail with '$(bench_bad_$(1)_expect)'"; exit 1; fi
endef

$(foreach name,$(BENCH_BAD_NAMES),$(eval $(call bench_bad_rule,$(name))))

.PHONY: bench-bad

bench-bad: $(addprefix bench-bad-,$(BENCH_BAD_NAMES))
