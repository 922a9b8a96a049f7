# Clock-domain crossings and reset inputs

# Register request into core_clk
set request_sync [get_pins u_bank/u_request_sync/meta*/D]
# The request level enters a two-flop synchronizer. One core_clk period bounds its wire.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
# Hold has no meaning between the two unrelated clocks at a synchronizer input.
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Held address, data and direction into core_clk
set held_words [get_pins {u_reg/xwe*/CLK u_reg/xaddr*/CLK u_reg/xwdata*/CLK}]
# The words are stable from before the request rises until the acknowledge returns, and core_clk loads them
# only after the synchronized request. One core_clk period keeps them ahead of that request.
set_max_delay 1250 -ignore_clock_latency -from $held_words -to [get_clocks core_clk]
# Hold is not checked on words that are stable whenever they are loaded.
set_false_path -hold -from $held_words -to [get_clocks core_clk]

# Acknowledge into reg_clk
set acknowledge_sync [get_pins u_reg/u_ack_sync/meta*/D]
# The acknowledge level enters a two-flop synchronizer. One core_clk period bounds its wire.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_sync
# Hold has no meaning between the two unrelated clocks at a synchronizer input.
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

# Read data and error into reg_clk
set read_words [get_pins {u_bank/xrdata*/CLK u_bank/xerr*/CLK}]
# The read word is loaded with the acknowledge and stays until the request falls, and reg_clk loads it only
# after the synchronized acknowledge. One core_clk period keeps it ahead of that acknowledge.
set_max_delay 1250 -ignore_clock_latency -from $read_words -to [get_clocks reg_clk]
# Hold is not checked on a word that is stable whenever it is loaded.
set_false_path -hold -from $read_words -to [get_clocks reg_clk]

# Reset inputs
set resets [get_ports {core_rst_n reg_rst_n}]
# Both resets are asynchronous at the pins and reach only the first flops of their synchronizers. One core_clk
# period bounds those wires.
set_max_delay 1250 -ignore_clock_latency -from $resets
# An asynchronous reset input has no hold check.
set_false_path -hold -from $resets
