`verilator_config

// Only the netlist and its cell models are traced.
tracing_off -scope "lugano_mig_tb" -levels 1
tracing_off -file "tb/*_model.sv"
tracing_off -file "tests/power/*"
