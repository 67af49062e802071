# core_clk balance by threshold-voltage swaps on the routed lugano_mig

set corners ss
source flow/setup.tcl
read_db $build_dir/6_3_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_3_route.spef
source flow/clock_helpers.tcl
source flow/eco_helpers.tcl
set scene [sta::find_scene ss]

# The specification's limits less 3 ps, which covers only the sign-off
# command's own reading, since the clock report reads the same extraction.
set insertion_target 347.0
set skew_target 77.0

proc setup_slack {} {
    return [expr {1e12 * [sta::worst_slack_scene $::scene max]}]
}

# Run the timer once first, because pin queries crash it before that.
report_worst_slack -max -digits 1
set setup_before [setup_slack]
set setup_floor [expr {min(0.0, $setup_before)}]

# core_clk sinks and the clock cells above each
set sinks [sinks_behind [[$block findBTerm core_clk] getNet]]

set paths {}
set index 0
foreach iterm $sinks {
    set cells [clock_path $iterm]
    foreach inst $cells {
        lappend behind([$inst getName]) $index
    }
    lappend paths $cells
    incr index
}

# Arrival midway between the early and late rising edge, as the clock report
# and the sign-off command read latency
proc measure {label} {
    set ::times {}
    foreach iterm $::sinks {
        set pin [pin_of $iterm]
        lappend ::times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    set sorted [lsort -real $::times]
    set ::earliest [lindex $sorted 0]
    set ::latest [lindex $sorted end]
    puts [format "eco clock: %s, core_clk sinks at %.1f to %.1f ps, skew %.1f ps, setup WNS %.1f ps" $label \
        $::earliest $::latest [expr {$::latest - $::earliest}] [setup_slack]]
}

proc span {inst} {
    set low 1e9
    set high -1e9
    foreach index $::behind([$inst getName]) {
        set time [lindex $::times $index]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
    }
    return [list $low $high]
}

# One round of swaps on one side. The tree is SLVT but for its delay stages,
# so a late sink takes an LVT cell above it to SLVT and an early sink the
# reverse. The nearest cell is taken whose other sinks leave room for the
# step, so that no swap makes a new earliest or latest sink.
proc swap_round {side bound step} {
    set chosen {}
    set order [lsort -real -indices $::times]
    if {$side eq "late"} {
        set order [lreverse $order]
    }
    foreach index $order {
        set time [lindex $::times $index]
        if {($side eq "late" && $time <= $bound) || ($side eq "early" && $time >= $bound)} {
            break
        }
        foreach inst [lindex $::paths $index] {
            set name [$inst getName]
            if {[dict exists $chosen $name]} {
                break
            }
            set master [other_vt $inst [expr {$side eq "late" ? "SL" : "L"}] "eco clock"]
            if {$master eq ""} {
                continue
            }
            lassign [span $inst] low high
            if {($side eq "late" && $low - $step < $::earliest) || ($side eq "early" && $high + $step > $::latest)} {
                continue
            }
            dict set chosen $name [list $inst [$inst getMaster] $master]
            break
        }
    }
    dict for {name entry} $chosen {
        lassign $entry inst old new
        $inst swapMaster $new
    }
    # undo a round that costs setup
    if {[setup_slack] < $::setup_floor} {
        puts "eco clock: $side round of [dict size $chosen] swaps takes setup to [format %.1f [setup_slack]] ps, tried one by one"
        set chosen [retry_one_by_one $chosen {[setup_slack] < $::setup_floor}]
    }
    dict for {name entry} $chosen {
        lassign $entry inst old new
        lappend ::swaps [list $name [$old getName] [$new getName]]
    }
    return [dict size $chosen]
}

# Late and early sides take turns, since a round on one side can move the
# bound of the other.
set swaps {}
measure "before"
foreach side {late early late early} {
    for {set round 0} {$round < 4} {incr round} {
        if {$side eq "late"} {
            set bound [expr {min($insertion_target, $earliest + $skew_target)}]
            if {$latest <= $bound} {
                break
            }
        } else {
            set bound [expr {$latest - $skew_target}]
            if {$earliest >= $bound} {
                break
            }
        }
        set count [swap_round $side $bound 6.0]
        measure "$side round $round, $count cells swapped"
        if {!$count} {
            break
        }
    }
}

# The late side takes only cells whose sinks are all late. Where the latest
# sink is still above the insertion target, its nearest LVT cell is tried
# even though it also serves early sinks (in R24 a delay stage of the host
# region, above all 12,085 host sinks, with the latest at 350.0 ps), and the
# early side then lifts the early sinks again. The trial is kept only if
# the latest sink comes down, skew stays within its target or no worse than
# before, and setup stays at its floor; otherwise every swap of the trial is
# undone.
proc undo_swaps {count} {
    foreach entry [lreverse [lrange $::swaps $count end]] {
        lassign $entry name old new
        [$::block findInst $name] swapMaster [[ord::get_db] findMaster $old]
    }
    set ::swaps [lrange $::swaps 0 [expr {$count - 1}]]
}

for {set trial 0} {$trial < 2 && $latest > $insertion_target} {incr trial} {
    set latest_before $latest
    set skew_before [expr {$latest - $earliest}]
    set count [llength $swaps]
    set index [lindex [lsort -real -indices $times] end]
    set chosen ""
    foreach inst [lindex $paths $index] {
        set master [other_vt $inst SL "eco clock"]
        if {$master ne ""} {
            set chosen $inst
            break
        }
    }
    if {$chosen eq ""} {
        puts "eco clock: no LVT cell above the latest sink"
        break
    }
    set old [$chosen getMaster]
    $chosen swapMaster $master
    lappend swaps [list [$chosen getName] [$old getName] [$master getName]]
    measure "shared late trial $trial, [$chosen getName] to SLVT"
    for {set round 0} {$round < 4} {incr round} {
        set bound [expr {$latest - $skew_target}]
        if {$earliest >= $bound} {
            break
        }
        set swapped [swap_round early $bound 6.0]
        measure "shared late trial $trial, early round $round, $swapped cells swapped"
        if {!$swapped} {
            break
        }
    }
    set skew [expr {$latest - $earliest}]
    if {$latest < $latest_before && ($skew <= $skew_target || $skew <= $skew_before) && [setup_slack] >= $setup_floor} {
        puts "eco clock: shared late trial $trial kept"
    } else {
        undo_swaps $count
        measure "shared late trial $trial undone"
        break
    }
}

puts "eco clock: [llength $swaps] cells swapped"
set list [open $build_dir/6_4_clock_swaps.txt w]
puts $list "# core_clk balance swaps on 6_3_route.odb, written by flow/eco_clock.tcl"
foreach entry $swaps {
    puts $list [join $entry " "]
}
close $list

write_db $build_dir/6_4_clock.odb
