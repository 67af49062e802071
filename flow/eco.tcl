# ECO of the routed lugano_mig in the functional mode

source flow/setup.tcl
read_db $build_dir/5_3_fill.odb
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set ::clock_tree_built 1

# One mode per session, because reading the shift constraints as a second
# mode crashed OpenROAD. The shift repair runs in flow/eco_shift.tcl.
read_sdc $sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
source flow/eco_helpers.tcl

# extracted parasitics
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

# cells and nets as routed
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set net_before([$net getName]) [net_pins $net]
    }
}

# swaps of the same size and pins
# Setup and slew are first repaired by threshold-voltage swaps, which move no
# wire, because a route after a repair takes every net from its guides again.
# That costs as long as the detailed route and moves slack by several ps.
# Buffers and new sizes follow only where the swaps leave a miss.
proc slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $pin_name]]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] == 1} {
            set name [get_full_name [get_cells -of_objects $driver]]
            if {$name ni $drivers} {
                lappend drivers $name
            }
        }
    }
    return $drivers
}

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                  + [sta::max_fanout_violation_count]}]
}

# setup swaps
# Every LVT cell on a path with under 2 ps of slack goes to SLVT. A round
# that lowers hold at FF is undone and retried cell by cell. We avoid
# repair_timing -sequence vt_swap, because its first swap on the routed
# database crashes OpenROAD in GlobalRouter::addDirtyNet (no route loaded).
proc slack_ps {corner type} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $type]}]
}

proc faster_master {inst} {
    if {![regsub {_L$} [[$inst getMaster] getName] _SL faster]} {
        return ""
    }
    set master [[ord::get_db] findMaster $faster]
    if {$master eq "NULL" || [master_shape [$inst getMaster]] ne [master_shape $master]} {
        return ""
    }
    return $master
}

set hold_floor [expr {min(0.0, [slack_ps ff min])}]
set setup_swaps 0
for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 2.0]
    if {![llength $ends]} {
        break
    }
    set chosen {}
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [faster_master $inst]
            if {$master ne "" && ![dict exists $chosen [$inst getName]]} {
                dict set chosen [$inst getName] [list $inst [$inst getMaster] $master]
            }
        }
    }
    if {![dict size $chosen]} {
        break
    }
    set setup_round [slack_ps ss max]
    dict for {name entry} $chosen {
        lassign $entry inst old new
        $inst swapMaster $new
    }
    if {[slack_ps ff min] < $hold_floor} {
        set chosen [retry_one_by_one $chosen {[slack_ps ff min] < $hold_floor}]
    }
    incr setup_swaps [dict size $chosen]
    puts [format "eco: setup swap round %d, %d cells to SLVT, setup %.1f ps" $round [dict size $chosen] [slack_ps ss max]]
    if {![dict size $chosen] || [slack_ps ss max] <= $setup_round} {
        break
    }
}
puts "eco: $setup_swaps cells to SLVT for setup"

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set slew_swaps 0
foreach name [slew_drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regsub {_L$} [[$inst getMaster] getName] _SL faster]} {
        continue
    }
    set master [[ord::get_db] findMaster $faster]
    if {$master ne "NULL" && [master_shape [$inst getMaster]] eq [master_shape $master]} {
        $inst swapMaster $master
        incr slew_swaps
    }
}
puts "eco: $slew_swaps drivers of slew misses to SLVT"
set electrical [electrical_misses]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
report_figures "after swaps"

# Hold misses of a few picoseconds are left to the clock cell swaps after
# the route (flow/eco_swap.tcl).
set hold_by_swaps -6.0
set setup_after [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
set hold_after [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]
set repair [expr {$setup_after < 0.0 || $electrical > 0 || $hold_after < $hold_by_swaps}]
puts [format "eco: after the swaps setup %.1f ps, hold %.1f ps, %d electrical misses, %s" $setup_after $hold_after \
    $electrical [expr {$repair ? "repair follows" : "no repair needed"}]]

if {$repair} {
    remove_fillers
    global_route -start_incremental

    # repair
    # Each repair runs only for its own kind of miss, because every new cell
    # adds nets to the ECO route.
    # The scan inputs are freed for the electrical repair, because case
    # analysis hides their nets and the shift mode needs their slew.
    if {$electrical > 0} {
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis [get_ports scan_mode]
        repair_design -slew_margin 5 -cap_margin 5
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports scan_mode]
    }

    # Setup and hold keep margins, because the ECO route moves slack by a few ps.
    if {[slack_ps ss max] < 0.0} {
        repair_timing -setup -setup_margin 5
    }
    if {[slack_ps ff min] < $hold_by_swaps} {
        set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
        unset_dont_use $delay_cells
        repair_timing -hold -hold_margin 6
        set_dont_use $delay_cells
    }

    # slew once more
    # The electrical repair runs again with a wider margin, because the timing
    # repairs can leave a long net a few ps over the slew limit. The margin is
    # 20%, since the ECO route goes around held wires with more vias. In R22
    # a 174 um net behind a new BUFx2 took 170 vias where R21's full route
    # took 90, and its far loads read 332.7 ps against 320.
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    if {$electrical > 0 || [electrical_misses] > 0} {
        repair_design -slew_margin 20 -cap_margin 5
    }

    # drivers of the last slew misses
    # The driver of a net still over the slew limit takes the next drive
    # strength of its kind, because both electrical repairs can leave a small
    # driver with distant loads over the limit.
    proc upsize {master_name} {
        if {![regexp {^([A-Za-z0-9]+)x(\d+)(p\d+)?_(ASAP7_75t_\w+)$} $master_name -> kind whole fraction suffix]} {
            return ""
        }
        set drive [string map {p .} "$whole$fraction"]
        set best ""
        foreach cell [get_lib_cells ${kind}x*_$suffix] {
            set name [get_name $cell]
            set excluded 0
            foreach pattern $::dont_use {
                if {[string match $pattern $name]} {
                    set excluded 1
                }
            }
            if {$excluded || ![regexp "^${kind}x(\\d+)(p\\d+)?_$suffix\$" $name -> other_whole other_fraction]} {
                continue
            }
            set other [string map {p .} "$other_whole$other_fraction"]
            if {$other > $drive && ($best eq "" || $other < $best_drive)} {
                set best $name
                set best_drive $other
            }
        }
        return $best
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    set sized {}
    foreach line [split $slew_report \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $pin_name]]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts "eco: no single driver cell for $pin_name, left to sign-off"
            continue
        }
        set inst [get_cells -of_objects $driver]
        set inst_name [get_full_name $inst]
        if {$inst_name in $sized} {
            continue
        }
        set master_name [get_property $inst ref_name]
        set larger [upsize $master_name]
        if {$larger eq ""} {
            puts "eco: no larger cell than $master_name for $inst_name ($pin_name), left to sign-off"
            continue
        }
        puts "eco: $inst_name $master_name -> $larger for $pin_name"
        replace_cell $inst_name $larger
        lappend sized $inst_name
    }

    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    report_figures "after repair"

    # only new and resized cells move
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
            && [master_shape [[ord::get_db] findMaster [lindex $before($name) 0]]] eq [master_shape [$inst getMaster]]} {
            lappend kept $inst
        }
    }
    place_changed_cells $kept

    global_route -end_incremental -congestion_report_file $build_dir/6_1_eco_congestion.rpt
}

# routed state for the ECO route
set reference [open $build_dir/6_eco_reference.tcl w]
puts $reference "# Cells and nets of 5_3_fill.odb, written by flow/eco.tcl"
puts $reference [list array set before [array get before]]
puts $reference [list array set net_before [array get net_before]]
puts $reference [list set func_repair $repair]
puts $reference [list set hold_by_swaps $hold_by_swaps]
close $reference

write_db $build_dir/6_1_eco.odb
