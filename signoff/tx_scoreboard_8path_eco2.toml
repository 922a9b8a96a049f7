# Second ECO of the eight-path derivative: sign-off configuration
include = ["signoff/tx_scoreboard_8path_eco2.limits.toml", "signoff/tx_scoreboard_8path_eco2_removed.toml"]
design = "design_8path_eco2.json"
patience = 3

[files]
synth = "build/8path_eco2/patch/synthesis/tx_scoreboard.v"
def = "build/8path_eco2/flow/final.def"
gds = "build/8path_eco2/flow/final.gds"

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

# The ECO on the derivative's routed layout after its first ECO, release 1.2
# The start is that layout rebuilt by make. Only the patch's cells and the repair's buffers are added,
# and no standing cell moves.
[frozen]
start = "build/8path_eco1/flow/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the signed-off routed layout, which keeps its pins, outline and placement"

# The ECO's own targets, from the plan's estimate (the plan, section Discard at the open's edge)
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

[power]
workload = "test=workload"

# Planted faults special to the ECO
# Each takes the discard at the open's edge off one way into the output flops, and the bench's session
# cases must see a word of the old session come out.
[[fault]]
patch = "tests/faults/8path_eco2_descriptor_pick_kept.patch"
fails = "bench:run/test=registers,also=sessions"

[[fault]]
patch = "tests/faults/8path_eco2_update_queue_head_kept.patch"
fails = "bench:run/test=registers,also=sessions"

# Committed lists and views, written again by make
[[rebuilt]]
committed = "signoff/tx_scoreboard_8path_eco2_removed.toml"
built = "build/8path_eco2/patch/tx_scoreboard_8path_eco2_removed.toml"

[[rebuilt]]
committed = "handoff/8path_eco2/tx_scoreboard.lef"
built = "build/8path_eco2/handoff/tx_scoreboard.lef"

[[rebuilt]]
committed = "handoff/8path_eco2/tx_scoreboard_*.lib"
built = "build/8path_eco2/handoff/tx_scoreboard_*.lib"

[[rebuilt]]
committed = "handoff/8path_eco2/tx_scoreboard_*.sdc"
built = "build/8path_eco2/handoff/tx_scoreboard_*.sdc"

[[rebuilt]]
committed = "handoff/8path_eco2/tx_scoreboard_scan.txt"
built = "build/8path_eco2/handoff/tx_scoreboard_scan.txt"
