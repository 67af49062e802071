# Clock trees of lugano_mig

source flow/setup.tcl
read_db $build_dir/3_place.odb
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
read_sdc $sdc
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# core_clk root cluster, trunks and taps
source flow/clock_trunk.tcl

# far_clk root at its pin
set far_port [$block findBTerm far_clk]
set far_mux [[lindex [input_loads [$far_port getNet]] 0] getInst]
set far_inverter [[[[$far_mux findITerm A2] getNet] getFirstOutput] getInst]
set far_root_net [clock_output $far_mux]
set far_pin_box [[lindex [$far_port getBPins] 0] getBBox]
set far_pin_y [um [expr {([$far_pin_box yMin] + [$far_pin_box yMax]) / 2}]]
set core_right [um [[$block getCoreArea] xMax]]
place_inst -name [$far_mux getName] -location [list [expr {$core_right - 1.0}] $far_pin_y] -status PLACED
place_inst -name [$far_inverter getName] -location [list [expr {$core_right - 2.0}] $far_pin_y] -status PLACED

# nets for the tree builder
# Every net behind a fine-grained gate is listed too, since an unlisted
# one gets no tree at all.
proc gated_nets {net} {
    set nets [list $net]
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend nets {*}[gated_nets [clock_output $inst]]
        }
    }
    return $nets
}

# gates on the hand-built driver nets
set leaf_nets {}
foreach branch $branches {
    lappend leaf_nets {*}[gated_nets [clock_output $leaf_root($branch)]]
    foreach net $gate_nets($branch) {
        foreach iterm [input_loads $net] {
            if {[is_clock_gate [$iterm getInst]]} {
                lappend leaf_nets {*}[gated_nets [clock_output [$iterm getInst]]]
            }
        }
    }
}
lappend leaf_nets {*}[gated_nets $far_root_net]

# SRAM clock pins off the trees
# The SRAM pins are taken off here and get their own leaf buffers later,
# because the tree builder would give them a macro tree clocked well ahead
# of the registers around them.
set sram_pins {}
foreach net $leaf_nets {
    foreach iterm [input_loads $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend sram_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}

# leaf trees
# The drivers are held in place while the tree builder runs, because it
# moves each driver to the middle of its tree and would pull the taps and
# gates away from the region centres.
set leaf_names {}
set held {}
foreach net $leaf_nets {
    lappend leaf_names [$net getName]
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getPlacementStatus] eq "PLACED"} {
        $driver setPlacementStatus FIRM
        lappend held $driver
    }
}
clock_tree_synthesis -clk_nets $leaf_names \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -repair_clock_nets
foreach driver $held {
    $driver setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]

# SRAM clock pins onto the leaf nets nearest to them
proc leaf_drivers {net} {
    set drivers {}
    set registers 0
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_clock_gate $inst]} {
            continue
        } elseif {[$master isSequential]} {
            incr registers
        } elseif {[clock_output $inst] ne "NULL"} {
            lappend drivers {*}[leaf_drivers [clock_output $inst]]
        }
    }
    if {$registers} {
        lappend drivers $net
    }
    return $drivers
}

set sram_buffer_cell BUFx16f_ASAP7_75t_SL
foreach entry $sram_pins {
    lassign $entry iterm net
    lassign [iterm_centre $iterm] pin_x pin_y
    set nearest ""
    foreach leaf [leaf_drivers $net] {
        foreach load [input_loads $leaf] {
            lassign [[$load getInst] getLocation] x y
            set distance [expr {abs([um $x] - $pin_x) + abs([um $y] - $pin_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $leaf]
            }
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 204 "no leaf buffer found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    # A strong buffer beside the pin, fed from the input net of the nearest
    # leaf buffer, keeps the SRAM clock pin off the registers' leaf net. The
    # pin takes 25 fF, as much as twenty flops.
    set leaf_buffer [[[lindex $nearest 1] getFirstOutput] getInst]
    if {[$leaf_buffer findITerm A] eq "NULL"} {
        $iterm connect [lindex $nearest 1]
        continue
    }
    set feed [[$leaf_buffer findITerm A] getNet]
    $iterm connect $feed
    insert_stage $feed [list $iterm] $sram_buffer_cell $pin_x $pin_y clock_sram
    puts [format "clock tree: %s/%s beside %s, %.1f um from its nearest register" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$leaf_buffer getName] [lindex $nearest 0]]
}

# group balance
# Below each tap the tree builder balances every net on its own, so the
# registers behind a fine-grained gate run later than those clocked
# directly. Each group (a gate, or the topmost buffer that feeds registers
# alone) gets delay stages in front of it until it is within a stage of the
# latest group of its branch.
proc feeds_gates {net} {
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            return 1
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        set output [clock_output $inst]
        if {$output ne "NULL" && [feeds_gates $output]} {
            return 1
        }
    }
    return 0
}

proc group_entries {net} {
    set entries {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output [clock_output $inst]
        if {[is_clock_gate $inst]} {
            lappend entries $iterm
        } elseif {[$master isSequential] || [$master isBlock] || $output eq "NULL"} {
            continue
        } elseif {[feeds_gates $output]} {
            lappend entries {*}[group_entries $output]
        } else {
            lappend entries $iterm
        }
    }
    return $entries
}

proc register_pins {net} {
    set pins {}
    foreach iterm [sinks_behind $net] {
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

set branch_roots(far) [list $far_root_net]
foreach branch $branches {
    set branch_roots($branch) [list [clock_output $tap($branch)]]
}

set groups {}
foreach branch [array names branch_roots] {
    foreach root $branch_roots($branch) {
        foreach entry [group_entries $root] {
            set pins [register_pins [clock_output [$entry getInst]]]
            if {[llength $pins]} {
                lappend groups [list $branch $entry $pins]
            }
        }
    }
}

# The target of each branch is its latest group at the start, so that a
# group that overshoots does not pull the others after it. The delay of one
# stage is measured on the stages of each round, and counts are rounded
# down a little, since a group that ends early costs less than one that
# ends late.
set stage_delay 13.0
set group_delays 0
set previous {}
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set measured {}
    foreach group $groups {
        lassign $group branch entry pins
        lappend measured [mean_arrival $pins]
    }
    if {$round == 0} {
        foreach group $groups mean $measured {
            set branch [lindex $group 0]
            if {![info exists target($branch)] || $mean > $target($branch)} {
                set target($branch) $mean
            }
        }
    } else {
        set steps {}
        foreach mean $measured before $previous count $stages_added {
            if {$count} {
                lappend steps [expr {($mean - $before) / $count}]
            }
        }
        if {[llength $steps]} {
            set median [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
            set stage_delay [expr {min(30.0, max(8.0, $median))}]
        }
    }
    set added 0
    set stages_added {}
    foreach group $groups mean $measured {
        lassign $group branch entry pins
        set stages [expr {int(($target($branch) - $mean) / $stage_delay + 0.3)}]
        lassign [[$entry getInst] getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            lappend group_stages($entry) [insert_stage [$entry getNet] [list $entry] $delay_cell [um $x] [um $y] \
                clock_group_delay]
        }
        lappend stages_added [expr {max(0, $stages)}]
        incr added [expr {max(0, $stages)}]
    }
    set previous $measured
    puts [format "clock tree: group round %d, %d groups, %d delay stages of %.1f ps" $round [llength $groups] \
        $added $stage_delay]
    incr group_delays $added
    if {!$added} {
        break
    }
}

# branch balance at the taps
foreach branch $branches {
    set branch_pins($branch) {}
    foreach root $branch_roots($branch) {
        lappend branch_pins($branch) {*}[register_pins $root]
    }
}

for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    foreach branch $branches {
        set branch_mean($branch) [mean_arrival $branch_pins($branch)]
    }
    if {$round == 0} {
        set latest_branch [tcl::mathfunc::max {*}[lmap branch $branches {set branch_mean($branch)}]]
    }
    set added 0
    foreach branch $branches {
        set stages [expr {int(($latest_branch - $branch_mean($branch)) / $stage_delay + 0.3)}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            add_delay $branch
            incr added
        }
    }
    if {!$added} {
        break
    }
}
foreach branch $branches {
    puts [format "clock tree: %-6s tap %.1f ps, %2d delay stages at the tap, register mean %.1f ps" \
        $branch [tap_arrival $branch] $delay_count($branch) $branch_mean($branch)]
}
puts "clock tree: $group_delays delay stages in front of register groups"

# legalization
# The keep-out has done its work once the root cluster stands, and the
# legalizer counts every cell on a hard blockage as off its row. The
# cluster cells are released too, so that cells resized by the repair
# below can still be legalized.
odb::dbBlockage_destroy $cluster_blockage
foreach inst $cluster_cells {
    $inst setPlacementStatus PLACED
}
set cluster_held 0
set_placement_padding -global -left 1 -right 1

# Group delay stages and fine-grained gates get two sites of padding on each
# side, one more than other cells. Packed together west of the landing buffer
# they left the densest DRC markers of the first routing pass.
set clock_cells {}
foreach inst [$block getInsts] {
    if {[string match clock_group_delay* [$inst getName]] ||
        ([is_clock_gate $inst] && [lsearch -exact $cluster_cells $inst] < 0)} {
        lappend clock_cells [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    }
}
puts "clock tree: [llength $clock_cells] gates and delay stages padded"
set_placement_padding -instances $clock_cells -left 2 -right 2
detailed_placement

# group trim
# Legalization spreads the delay stages that were stacked at one spot, so
# every group and branch is measured again, and stages are taken out where
# they now run late or added where they run early.

# remove_buffers strips every buffer of the design when it is given none,
# so it always gets exactly one name here.
proc remove_stage {buffer} {
    remove_buffers [$buffer getName]
}

for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach group $groups {
        lassign $group branch entry pins
        set error [expr {([mean_arrival $pins] - $target($branch)) / $stage_delay}]
        lassign [[$entry getInst] getLocation] x y
        if {$error > 0.7 && [info exists group_stages($entry)]} {
            for {set stage 0} {$stage < int($error + 0.3) && [llength $group_stages($entry)]} {incr stage} {
                remove_stage [lindex $group_stages($entry) end]
                set group_stages($entry) [lrange $group_stages($entry) 0 end-1]
                incr changed
            }
        } elseif {$error < -0.7} {
            for {set stage 0} {$stage < int(-$error + 0.3)} {incr stage} {
                lappend group_stages($entry) [insert_stage [$entry getNet] [list $entry] $delay_cell [um $x] [um $y] \
                    clock_group_delay]
                incr changed
            }
        }
    }
    # Branches are held to the latest of them as it would be without its
    # own delay stages, so a branch that was padded and now runs last gives
    # its stages back.
    set branch_target 0.0
    foreach branch $branches {
        set branch_mean($branch) [mean_arrival $branch_pins($branch)]
        set natural [expr {$branch_mean($branch) - [llength $tap_stages($branch)] * $stage_delay}]
        set branch_target [expr {max($branch_target, $natural)}]
    }
    foreach branch $branches {
        set error [expr {($branch_mean($branch) - $branch_target) / $stage_delay}]
        if {$error > 0.5} {
            for {set stage 0} {$stage < int($error + 0.5) && [llength $tap_stages($branch)]} {incr stage} {
                remove_stage [lindex $tap_stages($branch) end]
                set tap_stages($branch) [lrange $tap_stages($branch) 0 end-1]
                incr delay_count($branch) -1
                incr changed
            }
        } elseif {$error < -0.5} {
            for {set stage 0} {$stage < int(-$error + 0.5)} {incr stage} {
                add_delay $branch
                incr changed
            }
        }
    }
    puts "clock tree: trim round $round, $changed delay stages moved"
    if {!$changed} {
        break
    }
    detailed_placement
}
estimate_parasitics -placement

write_db $build_dir/4_1_tree.odb
