# Seven-metal technology

KIT ?= $(FLOW_HOME)/platforms/asap7
# Both designs share one derived technology
TECH_OUT := build/tech
TECH_DIR := $(TECH_OUT)/platform
TECH_LEF := $(TECH_DIR)/lef/asap7_tech_1x_201209.lef
TECH_RCX := $(TECH_DIR)/rcx_patterns.rules
TECH_STAMP := $(TECH_OUT)/derived.stamp

$(TECH_OUT)/inputs.sha: FORCE
	$(call hash_stamp,tech/derive.tcl $(shell find $(KIT) -type f | sort))

$(TECH_STAMP): $(TECH_OUT)/inputs.sha
	tclsh tech/derive.tcl $(KIT) $(TECH_OUT)
	touch $@

tech: $(TECH_STAMP)

tech-check: $(TECH_STAMP) tech-check-cases
	tclsh tech/check_removal.tcl $(KIT) $(TECH_OUT)

# Each bad case must fail the check
tech-check-cases: $(TECH_STAMP)
	@for case in tests/cases/tech_*.txt; do \
	  name=$$(basename $$case .txt); \
	  tclsh tech/apply_case.tcl $$case $(KIT) $(TECH_OUT) $(TECH_OUT)/cases/$$name; \
	  if tclsh tech/check_removal.tcl $(KIT) $(TECH_OUT)/cases/$$name > $(TECH_OUT)/cases/$$name.log; then \
	    echo "tech check: $$name passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q '^tech check: FAIL' $(TECH_OUT)/cases/$$name.log || { echo "tech check: $$name ended without a verdict"; exit 1; }; \
	  grep -m1 '  FAIL' $(TECH_OUT)/cases/$$name.log; \
	  echo "tech check: $$name fails as it must"; \
	done
