# Scan order and timing repair on the built clock trees

source flow/setup.tcl
read_db $build_dir/4_1_tree.odb
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Port budgets count from the mean register arrival, so the constraints are
# read with the trees in place.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1

source flow/scan_restitch.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# electrical and timing repair
# Slew is repaired first, because the root cluster drew the always-on
# registers and the scan muxes away from their drivers. scan_mode and scan_en
# are freed for it, since case analysis hides their nets, and both nets are
# long (root muxes at opposite edges, every flop and clock gate).
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0

# Hold repair may use the kit's delay cells (kept out by the xp pattern),
# because one replaces several buffers on a port or SRAM input, where hold
# buffers crowd the edge rows. The margin covers the gap between placement
# estimates and extracted wires.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures
report_design_area
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "cts %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/4_2_repair.odb
