# Scan clock balance and hold repair in the scan shift mode

source flow/setup.tcl
read_db $build_dir/4_2_repair.odb
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/clock_helpers.tcl
set_placement_padding -global -left 1 -right 1

# scan_en stays free in this session, because with SE held at 1 OpenSTA
# passes no rising edge through the kit's clock gate and every register
# behind a gate would go untimed.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers of each root mux
set far_mux [[lindex [input_loads [[$block findBTerm far_clk] getNet]] 0] getInst]
set core_mux [[lindex [input_loads [[$block findBTerm core_clk] getNet]] 0] getInst]

proc register_pins {mux} {
    set pins {}
    foreach iterm [sinks_behind [clock_output $mux]] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend pins [pin_of $iterm]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set far_pins [register_pins $far_mux]
set core_pins [register_pins $core_mux]

proc report_balance {label} {
    set far [mean_arrival $::far_pins]
    set core [mean_arrival $::core_pins]
    puts [format "shift: %s, scan_clk at the core registers %.1f ps, at the far registers %.1f ps" $label $core $far]
    return [expr {$far - $core}]
}

# scan clock balance
# scan_clk reaches the core root mux beside its pin but the far one through
# about 200 um of wire, so in shift the far registers clock up to 127 ps
# after the core ones. Delay stages go on the core mux's scan input
# until both sets clock within half a stage. Shift runs at a tenth of the
# functional rate, so the longer insertion costs nothing.
set late [report_balance "before"]
set core_scan_pin [$core_mux findITerm B1]
lassign [$core_mux getLocation] mux_x mux_y
set delay_cell BUFx4_ASAP7_75t_L
set stage_delay 25.0
set stages {}
for {set round 0} {$round < 6} {incr round} {
    set count [expr {round($late / $stage_delay)}]
    if {$count == 0} {
        break
    }
    for {set stage 0} {$stage < $count} {incr stage} {
        lappend stages [insert_stage [$core_scan_pin getNet] [list $core_scan_pin] $delay_cell \
            [um $mux_x] [expr {[um $mux_y] + 0.27}] scan_clock_core_delay]
    }
    for {set stage 0} {$stage < -$count && [llength $stages]} {incr stage} {
        remove_buffers [[lindex $stages end] getName]
        set stages [lrange $stages 0 end-1]
    }
    set before $late
    estimate_parasitics -placement
    set late [report_balance "[llength $stages] delay stages at the core mux"]
    set stage_delay [expr {max(4.0, abs(($before - $late) / $count))}]
}
detailed_placement
estimate_parasitics -placement
report_balance "legalized"
report_worst_slack -min -digits 1
report_tns -min -digits 1

# hold repair
# The margin covers the gap between placement estimates and the extracted
# route. It is 10 ps rather than 45, because sign-off found no scan path
# behind the gates failing.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures
report_design_area
puts "shift: figures"
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "shift %s: setup WNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

write_db $build_dir/4_cts.odb
