# Functional clocks

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# far_clk
create_clock -name far_clk -period 1250 [get_ports far_clk]
set_clock_uncertainty -setup 35 [get_clocks far_clk]
set_clock_uncertainty -hold 8 [get_clocks far_clk]
