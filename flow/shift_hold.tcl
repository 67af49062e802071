# Hold repair in the scan shift mode

source flow/setup.tcl
read_db $build_dir/4_2_repair.odb
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# In shift, scan_clk reaches the far_clk registers through the far root mux
# at the east edge, about 40 ps after the mean register arrival that the
# shift port budgets count from. Port inputs into the far side then miss hold
# in shift only, where the functional repair does not look, so the shift
# constraints get a hold repair of their own. Shift has ten times the
# functional period, and the far port inputs keep most of theirs, so the
# added delay costs the functional setup little. The global route stage
# repairs functional setup again.
# The margin is wide because the routed database lost far more than the
# estimates showed. With 15 ps here, R10's extracted shift hold read -19.1
# ps at SS on event FIFO synchronizer inputs, where the estimate had left
# at least 38 ps.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 45
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures
report_design_area
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "shift %s: setup WNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

write_db $build_dir/4_cts.odb
