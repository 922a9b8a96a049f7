# Functional ECOs and their starts

# Each ECO patches a copy of the frozen sources and edits the routed layout of its start, so the
# frozen RTL and scripts still rebuild the released layouts.
#   8path_eco1  duplicate-acknowledgment counter, on the derivative of release 1.1
#   eco1        discard at the open's edge, on the released block of release 1.0
#   8path_eco2  discard at the open's edge, on the derivative after its first ECO
OPEN_DISCARD_PATCHES := eco/open_discard_rtl.patch eco/open_discard_bench.patch
DUPLICATE_PATCHES := eco/ack_duplicate_rtl.patch eco/ack_duplicate_bench.patch

ECO_STAGE :=
ifeq ($(VARIANT),8path_eco1)
ECO_STAGE := eco1
ECO_PATCHES := $(DUPLICATE_PATCHES)
ECO_START_VARIANT := 8path
ECO_START_HOOKS :=
ECO_START_BUILD := build/8path/flow
ECO_FROZEN_SYNTH := build/8path/synth/tx_scoreboard.v
ECO_CHANGED := u_bank u_merge
ECO_FLOORPLAN := build/8path/flow/reports/floorplan.rpt
endif
ifeq ($(VARIANT),eco1)
ECO_STAGE := eco1
ECO_PATCHES := $(OPEN_DISCARD_PATCHES)
ECO_START_VARIANT :=
ECO_START_HOOKS :=
ECO_START_BUILD := build/flow
ECO_FROZEN_SYNTH := build/synth/tx_scoreboard.v
ECO_CHANGED := u_send u_scan u_wupd u_bank
ECO_FLOORPLAN := build/flow/reports/floorplan.rpt
endif
ifeq ($(VARIANT),8path_eco2)
ECO_STAGE := eco2
ECO_PATCHES := $(DUPLICATE_PATCHES) $(OPEN_DISCARD_PATCHES)
ECO_START_VARIANT := 8path_eco1
ECO_START_HOOKS = $(ECO_HOOKS)
ECO_START_BUILD := build/8path_eco1/flow
ECO_FROZEN_SYNTH := build/8path_eco1/patch/synthesis/tx_scoreboard.v
ECO_CHANGED := u_send u_scan u_wupd u_bank
ECO_FLOORPLAN := build/8path/flow/reports/floorplan.rpt
endif

ifneq ($(ECO_STAGE),)
FINAL_INPUT := $(BUILD)/flow/$(ECO_STAGE)_repair.odb
endif
