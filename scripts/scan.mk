# Scan shift simulation

SCAN_BUILD ?= $(or $(BUILD),build)/scan
SCAN_FLOW_BUILD ?= $(or $(FLOW_BUILD),build/flow)
SCAN_CELLS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_CASE ?= tests/cases/scan_shift_broken.txt

# NETLIST on the command line picks the netlist, else the final one, else the placed one
SCAN_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(firstword \
  $(wildcard $(SCAN_FLOW_BUILD)/final.v) $(SCAN_FLOW_BUILD)/4_place.v))

# Simulator and runs side by side
# SCAN_SIMULATOR is icarus or a command with {files}, {top} and {build} that compiles and runs the bench.
SCAN_SIMULATOR ?= icarus
SCAN_GROUPS ?= 4
SCAN_TIMEOUT ?= 300

SCAN_OPTIONS = --cells $(SCAN_CELLS) --macro rtl/sim/fakeregfile_128x64.sv --bench tests/scan/scan_shift_tb.sv \
  --simulator '$(SCAN_SIMULATOR)' --groups $(SCAN_GROUPS) --timeout $(SCAN_TIMEOUT)

.PHONY: scan-shift scan-shift-bad

# Shift a pattern through every chain
scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --build $(SCAN_BUILD)/shift $(SCAN_OPTIONS)

# Break two chains and a flop's enable; the check must fail on each
scan-shift-bad:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --build $(SCAN_BUILD)/bad --case $(SCAN_CASE) $(SCAN_OPTIONS)
