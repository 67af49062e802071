# ECO hold repair of lugano_mig in the scan shift mode

source flow/setup.tcl
read_db $build_dir/6_1_sinks.odb
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
source flow/eco_helpers.tcl

# scan_en stays free, so that registers behind the clock gates are timed,
# because OpenSTA passes no clock edge through a gate whose SE pin is held.
# The shift constraints are read with scan_en held, so their port budgets
# refer to the ungated registers, about 80 ps early, and port paths read up
# to 24 ps short of hold at FF where sign-off finds none. This session
# repairs hold between registers only.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_false_path -hold -from [all_inputs]

# Nets that the functional repair added have no extracted parasitics and
# are left without.
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_fill.spef
}

proc report_shift {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: shift setup WNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

report_shift "before shift repair"
report_checks -path_delay min -group_path_count 5 -digits 1 -format end

# The tree stage balances scan_clk at SS only. At FF the event FIFO's core
# synchronizer registers clock about 77 ps after the far write pointer and
# can miss shift hold. Misses of a few ps are left to the hold swaps after
# the route, unless the functional session repaired and a route follows.
source $build_dir/6_eco_reference.tcl
set hold_now [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]
if {!$func_repair && $hold_now >= $hold_by_swaps} {
    puts [format "eco shift: hold %.1f ps at FF, left to the hold swaps" $hold_now]
    write_db $build_dir/6_2_eco.odb
    exit
}

foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
# same hold margin as the functional repair
repair_timing -hold -hold_margin 6
set_dont_use $delay_cells
report_shift "after shift repair"

# only new and resized cells move
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        lappend kept $inst
    }
}
place_changed_cells $kept
global_route -end_incremental -congestion_report_file $build_dir/6_2_eco_congestion.rpt

write_db $build_dir/6_2_eco.odb
