# Transmit scoreboard sign-off configuration
include = "signoff/tx_scoreboard.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/tx_scoreboard.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

[power]
workload = "test=workload"
