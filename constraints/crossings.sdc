# core_clk and far_clk crossings

# Bound core_clk to far_clk paths to one core period, so Gray pointer bits skew
# by less than one update and a FIFO word settles before its pointer clears
# the two synchronizer stages.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks far_clk]

# Same bound from far_clk into core_clk, for the event FIFO and the far
# status bits.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks far_clk] -to [get_clocks core_clk]

# A synchronizer samples at any phase of the other clock, so a hold check
# between the two clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks far_clk]

# Same for the crossings into core_clk.
set_false_path -hold -from [get_clocks far_clk] -to [get_clocks core_clk]
