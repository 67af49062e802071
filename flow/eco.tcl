# Timing and electrical ECO on the routed lugano_mig

source flow/setup.tcl
read_db $build_dir/5_3_fill.odb
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Extracted parasitics
# The filled database was extracted in a session of its own, and the kit has
# one set of extraction rules, so both corners read the same SPEF.
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_fill.spef
}

proc report_figures {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_figures "before eco"

# Cells and nets as routed
# Every cell's master and place and every net's pins are noted, so that the
# nets that change or lose a cell can be found after the repair.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set net_before([$net getName]) [net_pins $net]
    }
}

remove_fillers
global_route -start_incremental

# Repair
# The scan inputs are held by case analysis in the functional mode, which
# hides their nets from the repair, and the shift mode needs their slew.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
# The timing repairs below can push a repaired pin back over the limit
# (R17: two pins 3 and 4 ps over), so slew keeps a small margin.
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 4
set_dont_use $delay_cells
report_figures "after repair"

# Cells that were added or changed keep their new place, the rest stay.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets to reroute
# Every net whose pins changed, and every net on a new, resized or moved
# cell, loses its wires, so that the router connects the new pins.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![info exists net_before($name)] || $net_before($name) ne [net_pins $net]} {
        set changed_net($name) $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists before($name)] || $before($name) ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                set changed_net([$net getName]) $net
            }
        }
    }
}
foreach name [array names changed_net] {
    set wire [$changed_net($name) getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength [array names changed_net]] nets to reroute"

# The router reruns its first pass over the whole die even for a few nets
# (R17: 34 min and 1,849 violations for 54 nets), so it runs only when the
# repair changed something.
global_route -end_incremental -congestion_report_file $build_dir/6_eco_congestion.rpt
if {[array size changed_net]} {
    detailed_route \
        -output_drc $build_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
if {![design_is_routed]} {
    utl::error FLW 401 "nets are left unrouted after the ECO route"
}

# A net that carries a port's name but not the port would share the name
# with the port in the written netlist.
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        puts "eco: net [$net getName] renamed, it is not on its port"
        $net rename "[$net getName]_internal"
    }
}

# Fill and supplies
# The same fillers as the fill stage, SLVT ones beside SLVT cells.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
report_design_area
write_db $build_dir/6_final.odb
