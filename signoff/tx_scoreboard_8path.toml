# Eight-path derivative sign-off configuration
include = "signoff/tx_scoreboard_8path.limits.toml"
design = "design_8path.json"
patience = 3

[files]
synth = "build/8path/synth/tx_scoreboard.v"
def = "build/8path/flow/final.def"
gds = "build/8path/flow/final.gds"

# Seven-metal stack derived from the kit at build time
[platform]
lef = [
  "build/tech/platform/lef/asap7_tech_1x_201209.lef",
  "build/tech/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/tech/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/tech/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/tech/platform/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/tech/platform/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/tech/platform/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Extraction rules without M8 and M9
[[corner]]
name = "SS"
role = "slow"
rc = "max"
rcx = "build/tech/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
rcx = "build/tech/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
rcx = "build/tech/platform/rcx_patterns.rules"

# Own model of the register file, with read-during-write as the plan states
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func/tx_scoreboard.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/tx_scoreboard.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen scan chains are stitched by location after the first global placement"

# Clock-domain crossings of the register port and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_reg.xreq", "u_bank.xack"]
reason = "the request and acknowledge levels of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg.xwe", "u_reg.xaddr", "u_reg.xwdata"]
to = ["u_bank.access_we", "u_bank.access_addr", "u_bank.access_wdata"]
reason = "held stable while the request is up, and loaded by core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bank.xrdata", "u_bank.xerr"]
to = ["u_reg.reg_rdata", "u_reg.reg_err"]
reason = "held stable while the acknowledge is up, and loaded by reg_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.meta"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized into core_clk and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.meta", "u_reg_rst_core_sync.meta"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized into reg_clk, and into core_clk for the core side of the register crossing"

# Planted faults, as for the released block, built at eight paths
[[fault]]
patch = "tests/faults/merge_loop_without_forwarding.patch"
fails = "bench:run/test=same_conn"

[[fault]]
patch = "tests/faults/maximum_from_lost_slot.patch"
fails = "bench:run/test=reorder"

# The crossing check reads the final DEF, so the synthesized netlist is linked and written there. The
# technology is derived again first, because a copy of the build may leave out the kit's large files.
[[fault]]
patch = "tests/faults/single_stage_synchronizer.patch"
build = "make -B build/tech/derived.stamp && make VARIANT=8path synth && FAULT_BUILD=build/8path openroad -exit -no_init tests/faults/link_synthesis.tcl"
fails = "crossings:synchroniser/u_reg.xreq"

[[fault]]
patch = "tests/faults/ack_input_budget_dropped.patch"
fails = "sdc:input_delay/func"

# Hand-off views, committed under handoff/8path and written again by make handoff-8path
[[rebuilt]]
committed = "handoff/8path/tx_scoreboard.lef"
built = "build/8path/handoff/tx_scoreboard.lef"

[[rebuilt]]
committed = "handoff/8path/tx_scoreboard_*.lib"
built = "build/8path/handoff/tx_scoreboard_*.lib"

[[rebuilt]]
committed = "handoff/8path/tx_scoreboard_*.sdc"
built = "build/8path/handoff/tx_scoreboard_*.sdc"

[[rebuilt]]
committed = "handoff/8path/tx_scoreboard_scan.txt"
built = "build/8path/handoff/tx_scoreboard_scan.txt"

[power]
workload = "test=workload"
