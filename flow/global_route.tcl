# Global route of lugano_mig, with repair on its parasitics

source flow/setup.tcl
read_db $build_dir/4_cts.odb
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_dont_use $dont_use

proc report_figures {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# layer reserves
# The SRAMs block M1 to M4, so only M6 runs east to west over the central
# column and the directory banks. M5 to M7 carry no cell pins and keep a
# small reserve, because a quarter held back sent nets round the column.
# M2 to M4 keep a large reserve to push the guides up, because the detailed
# router left most of its violations on the pin access layers M2 and M3.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.45
set_global_routing_layer_adjustment M5-M7 0.10

# The router stops with an error if overflow remains, so a stage database
# always has clean guides.
global_route -congestion_iterations 50 \
    -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures "global route"

# repair
# As after the tree, the scan inputs' nets are freed for the electrical
# repair. Slew, capacitance, setup and hold keep margins, because detailed
# routes run longer than the guides (up to 43 ps of setup lost at SS and
# about 10 ps of hold at FF).
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 12
set_dont_use $delay_cells
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# second electrical round
# Slew is repaired again on the new guides, because the round above reads
# the nets it changes before they are routed again, and nothing repairs slew
# after the timing repairs.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_second.rpt
estimate_parasitics -global_routing

# figures
report_design_area
report_figures "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -digits 1

write_db $build_dir/5_1_grt.odb
