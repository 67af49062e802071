# Scan shift mode: scan_mode and scan_en high
current_design lugano_mig

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The root muxes select scan_clk for both domains.
set_case_analysis 1 [get_ports scan_mode]

# Every scan flop shifts and every clock gate is held open through its SE pin.
set_case_analysis 1 [get_ports scan_en]

# Hold the resets released in shift. The tester keeps them released while it
# shifts, and their one-core-period bound does not fit the shift budget.
set_case_analysis 1 [get_ports {core_rst_n far_rst_n}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port keeps a quarter of the scan period outside. core_clk and far_clk
# are deselected at the root muxes and are timed as plain inputs.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {m2s_* s2m_* near_* far_req_* far_rsp_* scan_mode scan_en scan_in* core_rst_n far_rst_n core_clk far_clk}]
set_input_delay {*}$scan_outside -max 2500 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 2500 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

source constraints/derates.sdc
