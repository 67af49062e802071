# Hold swaps of clock cells on the routed lugano_mig, one mode a session

source flow/setup.tcl

# The functional session reads 6_4_clock.odb and writes 6_5_swap.odb, and the
# shift session reads that and writes 6_final.odb.
set mode $::env(ECO_SWAP_MODE)
array set swap_stages {func {6_4_clock 6_5_swap} shift {6_5_swap 6_final}}
lassign $swap_stages($mode) input output
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# In shift, scan_en is freed and port paths are left out of hold, as in the
# ECO's shift repair (flow/eco_shift.tcl), and for the same reasons.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -hold -from [all_inputs]
}
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_3_route.spef
}
source flow/clock_helpers.tcl
set db [ord::get_db]
set slow [sta::find_scene ss]
set fast [sta::find_scene ff]

proc master_shape {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [list [$mterm getName] [[$box getTechLayer] getName] \
                                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shape]
}

proc lvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_SL$} $name _L other]} {
        return ""
    }
    set master [$::db findMaster $other]
    if {$master eq "NULL"} {
        return ""
    }
    if {[master_shape [$inst getMaster]] ne [master_shape $master]} {
        utl::error FLW 503 "eco swap: $other differs from $name in size or pins"
    }
    return $master
}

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

proc clock_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} {
            break
        }
        lappend cells $inst
        set net [$input getNet]
    }
    return $cells
}

# Launching registers clocked later
# A register that launches a path short of hold at FF is clocked later by an
# SLVT clock cell above it going to LVT, nearest first, as long as setup at
# SS does not fall below where it was. The swaps keep size and pins, so the
# routed wires and the extracted parasitics stay valid.
report_worst_slack -max -digits 1
report_swap "before"
lassign [figures] setup_before

set swaps {}
set tried {}
for {set round 0} {$round < 8} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $ends]} {
        break
    }
    # The path objects lose their meaning once a cell is swapped, so the
    # launching registers are read first.
    set launchers {}
    foreach end $ends {
        set start [get_property $end startpoint]
        if {![get_property $start is_port]} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
            if {$inst ni $launchers} {
                lappend launchers $inst
            }
        }
    }
    set swapped 0
    foreach inst $launchers {
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set clock_pin $iterm
                break
            }
        }
        if {$clock_pin eq ""} {
            continue
        }
        foreach cell [clock_path $clock_pin] {
            if {[dict exists $tried [$cell getName]]} {
                continue
            }
            dict set tried [$cell getName] 1
            set master [lvt_master $cell]
            if {$master eq ""} {
                continue
            }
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
    report_swap "round $round, $swapped cells to LVT"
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
