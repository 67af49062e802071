# Clock insertion, gate depth, skew and regional gate arrival at the slow corner

set corners ss
source flow/setup.tcl

# CLOCK_REPORT_DB picks the database
set database [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "$build_dir/4_cts.odb"}]

# the specification's limits (ps)
set insertion_limit 350.0
set skew_limit 80.0
set gate_limit 120.0

set failures 0

proc result {ok name detail} {
    if {$ok} {
        puts [format "pass  %-24s %s" $name $detail]
    } else {
        puts [format "FAIL  %-24s %s" $name $detail]
        incr ::failures
    }
}

proc give_up {reason} {
    puts "FAIL  $reason"
    exit 1
}

if {![file exists $database]} {
    give_up "no database $database"
}
read_db $database
set block [ord::get_db_block]
# Port budgets count from the mean register clock arrival only on a built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_flow_rc

# parasitics
# CLOCK_REPORT_SPEF adds extracted parasitics.
source scripts/report_helpers.tcl
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    set parasitics [read_parasitics $::env(CLOCK_REPORT_SPEF) "loaded nets"]
} else {
    set parasitics [placement_parasitics]
}

# clock network walk
# The first gate on the way names the region, and a sink that passes no gate
# is on the always-on branch.
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc walk_clock {port_name first_region gated} {
    set port [$::block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        give_up "no clock port $port_name"
    }
    set sinks {}
    set gates {}
    set visited {}
    set pending [list [list [$port getNet] 0 $first_region]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth region
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set next_region $region
            if {[string match ICG* [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                if {$gated && $region eq $first_region} {
                    if {![regexp {u_([a-z]+)_gate} [$inst getName] -> next_region]} {
                        set next_region [$inst getName]
                    }
                    lappend gates [list $next_region $iterm $depth]
                }
            } elseif {[$master isBlock]} {
                lappend sinks [list $iterm $depth "$region sram"]
                continue
            } elseif {[$master isSequential]} {
                lappend sinks [list $iterm $depth $region]
                continue
            }
            set output [clock_output $inst]
            if {$output ne "NULL"} {
                lappend pending [list $output [expr {$depth + 1}] $next_region]
            }
        }
    }
    return [list $sinks $gates]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latency is read midway between the early and late arrival of the rising
# edge, as sign-off reads it, so the 5% derates do not count twice.
proc arrival {iterm} {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
        return ""
    }
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return ""
        }
    }
    return [expr {($late + $early) / 2}]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Region names as the plan gives them
array set region_title {
    aon {always-on cluster}
    host {host path}
    dir {directory}
    slot {slots and parking}
    mover {mover and landing}
    far {far_clk tree}
}

proc by_plan {a b} {
    set order {host dir slot mover aon far}
    return [expr {[lsearch $order $a] - [lsearch $order $b]}]
}

# per clock and region
# SRAM clock pins count with their region, and the SRAM column says how many
# of the region's sinks they are.
puts ""
puts "clock report at the slow corner (SS cell libraries), func constraints, clocks propagated"
puts "parasitics: $parasitics"
puts "The SRAMs have typical views only, so their clock pins' loads and every arrival behind them are estimates."
puts ""
puts [format "%-9s %-19s %6s %5s %7s %9s %9s %9s" clock region sinks SRAMs depth "min ps" "mean ps" "max ps"]
foreach {clock port first_region gated} {core_clk core_clk aon 1 far_clk far_clk far 0} {
    lassign [walk_clock $port $first_region $gated] sinks gates
    if {![llength $sinks]} {
        give_up "$clock reaches no sink"
    }
    set all {}
    set all_depths {}
    set all_srams 0
    array unset times
    array unset depths
    array unset srams
    set unmeasured {}
    foreach sink $sinks {
        lassign $sink iterm depth region
        set time [arrival $iterm]
        if {$time eq ""} {
            lappend unmeasured [pin_name $iterm]
            continue
        }
        set sram [expr {[lindex $region 1] eq "sram"}]
        set region [lindex $region 0]
        if {![info exists srams($region)]} {
            set srams($region) 0
        }
        incr srams($region) $sram
        incr all_srams $sram
        lappend times($region) $time
        lappend depths($region) $depth
        lappend all $time
        lappend all_depths $depth
    }
    if {[llength $unmeasured]} {
        give_up "$clock: no arrival at [llength $unmeasured] sinks, such as [lindex $unmeasured 0]"
    }
    foreach region [lsort -command by_plan [array names times]] {
        lassign [summary $times($region)] low mean high
        set depth_range [lsort -integer $depths($region)]
        set title [expr {[info exists region_title($region)] ? $region_title($region) : $region}]
        puts [format "%-9s %-19s %6d %5d %3d-%-3d %9.1f %9.1f %9.1f" $clock $title [llength $times($region)] \
            $srams($region) [lindex $depth_range 0] [lindex $depth_range end] $low $mean $high]
    }
    lassign [summary $all] low mean high
    set depth_range [lsort -integer $all_depths]
    if {[array size times] > 1} {
        puts [format "%-9s %-19s %6d %5d %3d-%-3d %9.1f %9.1f %9.1f" $clock all [llength $all] $all_srams \
            [lindex $depth_range 0] [lindex $depth_range end] $low $mean $high]
    }
    set skew [expr {$high - $low}]

    result [expr {$high <= $insertion_limit}] "${clock}_insertion" \
        [format "%.1f ps at most, limit %.0f" $high $insertion_limit]
    result [expr {$skew <= $skew_limit}] "${clock}_skew" \
        [format "%.1f ps across every register and SRAM clock pin, limit %.0f" $skew $skew_limit]

    foreach gate $gates {
        lassign $gate region iterm depth
        set time [arrival $iterm]
        if {$time eq ""} {
            give_up "no arrival at the $region gate [pin_name $iterm]"
        }
        result [expr {$time <= $gate_limit}] "${region}_gate_arrival" \
            [format "%.1f ps from the %s port at [pin_name $iterm], %d cells deep, limit %.0f" $time $port $depth $gate_limit]
    }
    if {$clock eq "core_clk" && [llength $gates] != 4} {
        result 0 regional_gates "[llength $gates] gates found on core_clk, 4 expected"
    }
}

if {$failures} {
    puts "clock report: $failures limits missed"
    exit 1
}
puts "clock report: all limits met"
