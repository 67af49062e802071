# Scan chains reordered by leaf clock net once the trees stand

# Neighbours in the location order often hang on leaf buffers up to 70 ps
# apart and miss shift hold, so the flops of one leaf net are made
# neighbours. The clocks must be propagated, with parasitics, before this runs.

set block [ord::get_db_block]

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc old_chain {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] != 1} {
            error "scan restitch: chain $index branches at [$net getName]"
        }
        set inst [lindex $next 0]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

proc leaf_net {inst} {
    return [[$inst findITerm CLK] getNet]
}

proc group_arrival {items} {
    set sum 0.0
    set count 0
    foreach item $items {
        foreach inst [lindex $item 1] {
            set pin [sta::find_pin "[$inst getName]/CLK"]
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

proc inst_place {inst} {
    set box [$inst getBBox]
    set scale [expr {2.0 * [$::block getDbUnitsPerMicron]}]
    return [list [expr {([$box xMin] + [$box xMax]) / $scale}] [expr {([$box yMin] + [$box yMax]) / $scale}]]
}

# A later group costs as much as 20 um of extra wire. Arrivals within 3 ps
# count as equal, since clock-to-output covers them.
set hold_step 3.0
set late_penalty 20.0

# Pin that takes a chain's last output, through buffers that serve the port
# alone. The walk stops below a net with a second load, because a repair
# buffer that also drives logic must stay.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc chain_end {port} {
    set pin $port
    set net [$port getNet]
    while {[net_loads $net] == 1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
    return $pin
}

# flop that a net carries
proc net_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# logic connections before the reorder
# Only scan inputs and the scan_out ports may change.
proc logic_sources {} {
    set sources [dict create]
    foreach inst [$::block getInsts] {
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
                set source [net_source [$iterm getNet]]
                dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" \
                    [expr {$source eq "" ? "" : [$source getName]}]
            }
        }
    }
    return $sources
}
set sources_before [logic_sources]

set scan_flops 0
set group_count 0
set total_wire 0.0
set report_lines {}
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
        continue
    }
    set flops [old_chain $index]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    if {[llength $flops] == 0} {
        error "scan restitch: chain $index is empty"
    }
    set start_net [[[lindex $flops 0] findITerm SI] getNet]
    set end_pin [chain_end $out_term]
    if {[net_source [$end_pin getNet]] ne [lindex $flops end]} {
        error "scan restitch: chain $index does not reach scan_out\[$index\] from its last flop"
    }

    # A synchronizer's first stage stays in front of its second stage.
    set items {}
    for {set position 0} {$position < [llength $flops]} {incr position} {
        set inst [lindex $flops $position]
        if {[string match *sync_stage1* [$inst getName]]} {
            lappend items [list $position [list $inst [lindex $flops [expr {$position + 1}]]]]
            incr position
        } else {
            lappend items [list $position [list $inst]]
        }
    }

    set groups [dict create]
    foreach item $items {
        dict lappend groups [[leaf_net [lindex $item 1 0]] getName] $item
    }

    # order
    # Groups are walked nearest first from the old first flop's group. A hop
    # to a later-clocked group would need hold buffers, so it counts as longer.
    set pending {}
    dict for {net members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        set first [llength $flops]
        foreach item $members {
            lassign [inst_place [lindex $item 1 0]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set first [expr {min($first, [lindex $item 0])}]
        }
        set count [llength $members]
        lappend pending [list $first [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
            [group_arrival $members] $members]
    }
    set pending [lsort -integer -index 0 $pending]
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set walk [list $current]
    while {[llength $pending]} {
        lassign $current first x y arrival
        set best -1
        set best_cost 0.0
        set index 0
        foreach group $pending {
            set cost [expr {abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y)}]
            if {[lindex $group 3] > $arrival + $hold_step} {
                set cost [expr {$cost + $late_penalty}]
            }
            if {$best < 0 || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set current [lindex $pending $best]
        set pending [lreplace $pending $best $best]
        lappend walk $current
    }
    set chain {}
    foreach group $walk {
        foreach item [lsort -integer -index 0 [lindex $group 4]] {
            lappend chain {*}[lindex $item 1]
        }
    }
    incr group_count [dict size $groups]
    incr scan_flops [llength $chain]
    set wire 0.0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        lassign [inst_place $from] from_x from_y
        lassign [inst_place $to] to_x to_y
        set wire [expr {$wire + abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
    set total_wire [expr {$total_wire + $wire}]

    # stitch
    set previous $start_net
    foreach inst $chain {
        set data_in [$inst findITerm SI]
        $data_in disconnect
        $data_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $previous
        }
    }
    set old_end [$end_pin getNet]
    $end_pin disconnect
    $end_pin connect $previous

    # A net left with the port's name would look like a second driver of the
    # port in the written netlist.
    if {[$old_end getName] eq [$out_term getName] && [$out_term getNet] ne $old_end} {
        $old_end rename "[$out_term getName]_chain"
    }

    set clock [expr {$index >= 30 ? "far_clk" : "core_clk"}]
    lappend report_lines [list $index $clock [llength $chain] [dict size $groups] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# repeaters that fed only the old order
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "NULL" || ($output ne "" && [llength [$output getITerms]] == 1
            && [llength [$output getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
    }
}

set changed 0
dict for {pin source} [logic_sources] {
    if {![dict exists $sources_before $pin] || [dict get $sources_before $pin] ne $source} {
        puts "scan restitch: $pin now takes $source"
        incr changed
    }
}
if {$changed} {
    error "scan restitch: $changed logic inputs changed their source"
}

set handle [open $build_dir/scan_chains_cts.rpt w]
puts $handle "chain  clock     flops  groups  first / last flop"
foreach line [lsort -integer -index 0 $report_lines] {
    lassign $line index clock length groups first last
    puts $handle [format "%5d  %-8s  %5d  %6d  %s / %s" $index $clock $length $groups \
        [string map {\\ {}} $first] [string map {\\ {}} $last]]
}
close $handle
puts [format "scan restitch: %d flops in %d chains, %d leaf groups, %.0f um between flops, %d repeaters removed" \
    $scan_flops [llength $report_lines] $group_count $total_wire $removed]
