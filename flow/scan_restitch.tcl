# Scan chains reordered by leaf clock net once the trees stand

# The chains are stitched by location before there is a tree, so chain
# neighbours often hang on different leaf buffers, up to 70 ps apart, and
# the shift path between them misses hold. Each chain keeps its flops and its
# ports, but the flops of one leaf net are made neighbours. The groups follow
# one another in the order of their mean place along the old chain, which
# keeps the chain close to its old route.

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

# The pin that takes a chain's last output: the scan_out port itself, or
# the input of the port buffer in front of it.
proc chain_end {net port} {
    foreach term [$net getBTerms] {
        if {$term eq $port} {
            return $term
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                && [chain_end [$output getNet] $port] ne ""} {
                return $iterm
            }
        }
    }
    return ""
}

set scan_flops 0
set group_count 0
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
    set end_pin [chain_end [[[lindex $flops end] findITerm QN] getNet] $out_term]
    if {$end_pin eq ""} {
        error "scan restitch: chain $index does not reach scan_out\[$index\]"
    }

    # Items: a synchronizer's first stage stays in front of its second stage.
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
    set ordered {}
    dict for {net members} $groups {
        set sum 0.0
        foreach item $members {
            set sum [expr {$sum + [lindex $item 0]}]
        }
        lappend ordered [list [expr {$sum / [llength $members]}] $members]
    }
    set chain {}
    foreach group [lsort -real -index 0 $ordered] {
        foreach item [lindex $group 1] {
            lappend chain {*}[lindex $item 1]
        }
    }
    incr group_count [dict size $groups]
    incr scan_flops [llength $chain]

    # Stitch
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
    $end_pin disconnect
    $end_pin connect $previous

    set clock [expr {$index >= 30 ? "far_clk" : "core_clk"}]
    lappend report_lines [list $index $clock [llength $chain] [dict size $groups] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Repeaters that fed only the old order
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

set handle [open $build_dir/scan_chains_cts.rpt w]
puts $handle "chain  clock     flops  groups  first / last flop"
foreach line [lsort -integer -index 0 $report_lines] {
    lassign $line index clock length groups first last
    puts $handle [format "%5d  %-8s  %5d  %6d  %s / %s" $index $clock $length $groups \
        [string map {\\ {}} $first] [string map {\\ {}} $last]]
}
close $handle
puts "scan restitch: $scan_flops flops in [llength $report_lines] chains, $group_count leaf groups, $removed repeaters removed"
