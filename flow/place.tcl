# Placement of lugano_mig at the slow corner

set corners ss
source flow/setup.tcl
read_db $build_dir/2_pdn.odb
read_sdc constraints/func.sdc

# The scan enable is left free in the flow, so that its net gets a buffer tree
# and the shift paths are repaired. Sign-off holds it by case analysis in each
# mode.
unset_case_analysis [get_ports scan_en]
set_flow_rc
set_dont_use $dont_use

# routing layers
# M8 and M9 carry power only, so signals stop at M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# port buffers
buffer_ports

# global placement
# Timing-driven at the slow corner with the derates of the SDC. The target
# density matches the local density that the regions were sized for. The
# routability mode is left off, because global routing of this placement
# shows no overflow without it, and the mode adds about five minutes.
global_placement -timing_driven -density 0.60

# scan chains
source flow/scan_stitch.tcl

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 */[lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 2 */[lindex $tie_hi 0]/[lindex $tie_hi 1]

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# figures
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/3_place.odb
