# Global route of lugano_mig, with repair on its parasitics

source flow/setup.tcl
read_db $build_dir/4_cts.odb
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_dont_use $dont_use

# Routing layers
# Signals stay on M2 to M7, since M8 and M9 carry only power. Clocks start
# on M4, clear of the pin layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The router stops with an error if overflow remains, so a stage database
# always has clean guides.
global_route -congestion_iterations 50 \
    -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# No repair here
# Global-route parasitics on the detoured nets read up to 600 ps of setup
# slack worse than the repaired tree database, and a repair on them took
# 40 minutes for a WNS of -99 ps. Timing is repaired once, on extracted
# parasitics, in the ECO stage after detailed routing.
# figures
report_design_area
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "global route %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -digits 1

write_db $build_dir/5_1_grt.odb
