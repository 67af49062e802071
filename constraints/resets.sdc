# Asynchronous resets

# core_rst_n and far_rst_n assert at any time and reach only the clear pins of
# their two-flop synchronizers, so the path is bounded to one core period
# instead of a recovery check against a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n far_rst_n}]

# Reset assertion is asynchronous and release is retimed by the synchronizer,
# so there is no removal window to keep at the port.
set_false_path -hold -from [get_ports {core_rst_n far_rst_n}]
