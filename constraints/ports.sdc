# Functional port budgets

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Delays count from the mean clock arrival at the registers once the tree is
# built, so this file is read again after clock tree synthesis.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set far_outside [at_mean_arrival far_clk]

# host M2S and S2M
set host_inputs [get_ports -filter "direction == input" {m2s_* s2m_*}]
set host_outputs [get_ports -filter "direction == output" {m2s_* s2m_*}]
set_input_delay {*}$core_outside -max 450 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 450 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# near tier
set near_inputs [get_ports -filter "direction == input" near_*]
set near_outputs [get_ports -filter "direction == output" near_*]
set_input_delay {*}$core_outside -max 500 $near_inputs
set_input_delay {*}$core_outside -min 0 $near_inputs
set_output_delay {*}$core_outside -max 500 $near_outputs
set_output_delay {*}$core_outside -min 0 $near_outputs

# far tier
set far_inputs [get_ports -filter "direction == input" {far_req_* far_rsp_*}]
set far_outputs [get_ports -filter "direction == output" {far_req_* far_rsp_*}]
set_input_delay {*}$far_outside -max 600 $far_inputs
set_input_delay {*}$far_outside -min 0 $far_inputs
set_output_delay {*}$far_outside -max 600 $far_outputs
set_output_delay {*}$far_outside -min 0 $far_outputs

# Test ports in functional mode
# Chains 0 to 29 are on core_clk and chains 30 and 31 on far_clk. Every test
# port keeps a quarter of its clock period outside.
set core_test_inputs [get_ports {scan_mode scan_en}]
set core_test_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set far_test_inputs [get_ports {scan_in[30] scan_in[31]}]
set far_test_outputs [get_ports {scan_out[30] scan_out[31]}]
set_input_delay {*}$core_outside -max 250 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 250 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$far_outside -max 312.5 $far_test_inputs
set_input_delay {*}$far_outside -min 0 $far_test_inputs
set_output_delay {*}$far_outside -max 312.5 $far_test_outputs
set_output_delay {*}$far_outside -min 0 $far_test_outputs

# Resets and the idle scan clock
# The resets are bounded again as asynchronous inputs. scan_clk is deselected
# at both root muxes and only needs a delay to count as constrained.
set_input_delay {*}$core_outside -max 250 [get_ports {core_rst_n scan_clk}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n scan_clk}]
set_input_delay {*}$far_outside -max 312.5 [get_ports far_rst_n]
set_input_delay {*}$far_outside -min 0 [get_ports far_rst_n]
