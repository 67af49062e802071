# Lugano-MIG sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned 50,000 instances; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["far_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# host ports, core_clk
[[timing.port]]
name = ["m2s_*", "s2m_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# near-tier port, core_clk
[[timing.port]]
name = ["near_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# far-tier port, far_clk
[[timing.port]]
name = ["far_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# every other port and mode, scan data in shift among them
[[timing.port]]
name = ["*"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power.macro_mw]
fakeram_256x64 = 4.0
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 2.0

# throughput and latency
[[goal]]
figure = "bench_hit_burst_cycles"
max = 1024

[[goal]]
figure = "bench_page_move_far_cycles"
max = 128

[[goal]]
figure = "bench_lookup_cycles"
max = 8

[[goal]]
figure = "bench_wakeup_cycles"
max = 12

# outline at RTL freeze: 53% starting utilization in a 1.4:1 rectangle
# (core 221.51 x 158.22 um, die 223.67 x 160.38 um)
[[goal]]
figure = "die_area_um2"
max = 35900

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.39
max = 1.41
