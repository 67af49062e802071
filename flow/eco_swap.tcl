# Hold swaps of clock cells on the routed lugano_mig, one mode a session

source flow/setup.tcl

# mode and stages from make
set mode $::env(ECO_SWAP_MODE)
array set default_stages {func {6_4_clock 6_5_swap} shift {6_5_swap 6_final}}
if {[info exists ::env(ECO_SWAP_STAGES)]} {
    lassign $::env(ECO_SWAP_STAGES) input output
} else {
    lassign $default_stages($mode) input output
}
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# In shift, scan_en is freed and port paths are left out of hold, for the
# reasons given in flow/eco_shift.tcl.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -hold -from [all_inputs]
}
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_3_route.spef
}
source flow/clock_helpers.tcl
source flow/eco_helpers.tcl
set slow [sta::find_scene ss]
set fast [sta::find_scene ff]

proc figures {} {
    return [list [expr {1e12 * [sta::worst_slack_scene $::slow max]}] \
                 [expr {1e12 * [sta::worst_slack_scene $::fast min]}] \
                 [expr {1e12 * [sta::total_negative_slack_scene_cmd $::fast min]}]]
}

proc report_swap {label} {
    lassign [figures] setup hold hold_total
    puts [format "eco swap %s: %s, setup WNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF" $::mode $label \
        $setup $hold $hold_total]
}

# hold by clock arrival
# A path short of hold at FF gets its launching register clocked later (an
# SLVT clock cell above it to LVT) or its capturing register earlier (an LVT
# cell to SLVT), as long as setup at SS does not fall. The swaps keep size and
# pins, so the routed wires and the extracted parasitics stay valid.
report_worst_slack -max -digits 1
report_swap "before"
lassign [figures] setup_before

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
    }
    return ""
}

set swaps {}
set tried {}
for {set round 0} {$round < 8} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $ends]} {
        break
    }

    # Path objects are invalid after a swap, so both end registers are read
    # first.
    set registers {}
    foreach end $ends {
        foreach {point flavour} [list [get_property $end startpoint] L [get_property $end endpoint] SL] {
            if {[get_property $point is_port]} {
                continue
            }
            set pin [clock_pin [sta::sta_to_db_inst [get_cells -of_objects $point]]]
            if {$pin ne "" && [list $pin $flavour] ni $registers} {
                lappend registers [list $pin $flavour]
            }
        }
    }
    set swapped 0
    foreach entry $registers {
        lassign $entry pin flavour
        foreach cell [clock_path $pin] {
            if {[dict exists $tried [$cell getName]]} {
                continue
            }
            set master [other_vt $cell $flavour "eco swap"]
            if {$master eq ""} {
                continue
            }
            dict set tried [$cell getName] 1
            lassign [figures] setup hold hold_total
            set old [$cell getMaster]
            $cell swapMaster $master
            lassign [figures] new_setup new_hold new_total
            if {$new_total <= $hold_total || $new_setup < min(0.0, $setup_before)} {
                $cell swapMaster $old
                continue
            }
            lappend swaps [list [$cell getName] [$old getName] [$master getName]]
            incr swapped
            break
        }
    }
    report_swap "round $round, $swapped cells swapped"
    if {!$swapped} {
        break
    }
}

report_checks -path_delay min -group_path_count 3 -digits 1 -format end
set list [open $build_dir/${output}_swaps.txt w]
puts $list "# hold swaps in $mode on $input.odb, written by flow/eco_swap.tcl"
foreach entry $swaps {
    puts $list [join $entry " "]
}
close $list
puts "eco swap $mode: [llength $swaps] cells swapped"

write_db $build_dir/$output.odb
