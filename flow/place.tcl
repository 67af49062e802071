# Repair and legalization of lugano_mig after global placement

set corners ss
source flow/setup.tcl
read_db $build_dir/3_gpl.odb
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 */[lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 2 */[lindex $tie_hi 0]/[lindex $tie_hi 1]

# legalization
# Every cell keeps a free site on each side, because abutting cells left tens
# of thousands of pin access violations on M2 and M3 in the first route pass.
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# figures
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/3_place.odb
