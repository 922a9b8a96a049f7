# Transmit scoreboard, eight-path derivative, second ECO on the signed-off
# layout of its first: the same targets as the derivative itself. The ECO's
# own targets and its [frozen] table stand in its configuration.
kind = "block"
kit = "asap7"
# Planned size: twice the 64,848 placed instances of the trial at eight paths
cells = 130000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# IR drop at the slow corner. Each state SRAM counts with its timing view's own
# power on the workload (4.45 mW at the first full pass), already above the
# 2 mW a macro that the specification takes, so nothing is added to it.
[power]
corner = "SS"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets by interface, each applied to both directions of its handshake
[[timing.port]]
name = "send_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rtx_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "wupd_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput and latency: the worst of every bench run that prints the figure
[[goal]]
figure = "bench_min_ack_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_send_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_same_conn_ack_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_ack_to_rtx_cycles"
max = 9

# The derivative's outline frozen at its RTL freeze (224.640 x 112.320 um, 52%
# starting utilization, long edge south); it never grows
[[goal]]
figure = "die_area_um2"
max = 25231.6
