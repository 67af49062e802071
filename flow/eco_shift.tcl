# ECO hold repair of lugano_mig in the scan shift mode

source flow/setup.tcl
read_db $build_dir/6_1_eco.odb
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# scan_en stays free, as in the tree stage's shift session, so that the
# registers behind the clock gates are timed; OpenSTA passes no clock edge
# through a gate whose SE pin is held. The shift constraints hold scan_en
# at 1 while they are read, so their port budgets are referred to the mean
# clock arrival of the registers that are not behind a gate, about 80 ps
# before the mean of them all. Port paths then read up to 24 ps short of
# hold at FF here (R18's first ECO attempt: 132 endpoints, worst -23.7 ps)
# where the sign-off command found none (R17), so this session repairs hold
# between registers only, and sign-off judges the port paths.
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

# R17's sign-off found four shift hold misses at FF, at the event FIFO's
# synchronizer inputs from the far write pointer, whose core registers clock
# about 77 ps after the far ones at FF. The tree stage balances scan_clk at
# SS, and that balance does not hold at FF.
# Hold misses of a few picoseconds are left to the hold swaps after the
# route stage, unless the functional session repaired and a route follows
# anyway.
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
# The same hold margin as the functional repair, for the full route that
# follows (flow/eco.tcl).
repair_timing -hold -hold_margin 6
set_dont_use $delay_cells
report_shift "after shift repair"

# New and resized cells move, the rest stay.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $build_dir/6_2_eco_congestion.rpt

write_db $build_dir/6_2_eco.odb
