# Functional mode: scan_mode and scan_en low
current_design lugano_mig
source constraints/clocks.sdc

# Test logic is held off, so the root muxes select core_clk and far_clk and
# the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable stays low in functional mode, so the SE pins of the scan flops
# and clock gates are constant.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
