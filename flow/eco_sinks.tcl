# ECO of lugano_mig: register clock pins behind a detoured leaf net
#
# A register whose clock pin reads a slew over sink_slew_ss at SS, on the
# filled database's extraction, is moved to the nearest leaf buffer of its
# own tree that is nearer to it than its present driver. A leaf buffer of
# the same tree is a buffer that drives register clock pins and reaches the
# same clock gate or root through buffers alone, so the register keeps its
# gate, its enable and its clock. Both nets get new global route guides
# here and lose their wires, and the ECO route routes them with the other
# changed nets.
#
# Why: the global route can take a clock leaf net round a congested area of
# the write buffer, where every entry has its own clock gate and leaf
# buffers, and its guides then hold the detour; an incremental global route
# of the same net gave the same guides again. The detailed route follows
# the guides. In R24 one leaf net ran about 100 um south to the die's edge
# and back, and its far pin read 94.1 ps at TT against the sign-off
# command's 60 ps clock slew limit.
#
# The threshold is set at SS, the corner this flow reads: in a probe of
# R24's final database the register clock pins with the highest slews read
# 1.1 to 1.5 times their TT slew at SS, so 70 ps at SS stands for about 47
# to 64 ps at TT. Pins nearer the limit are left
# to the clock report and the sign-off command, which read them at TT.

source flow/setup.tcl
read_db $build_dir/6_1_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
source flow/eco_helpers.tcl
source flow/clock_helpers.tcl

# Nets that the functional repair added have no extracted parasitics and
# are left without.
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_fill.spef
}

set sink_slew_ss 70.0

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The first cell above a chain of buffers, or the net that a port drives.
proc tree_root {inst} {
    while {[is_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "net [$net getName]"
        }
        set inst [$driver getInst]
    }
    return "cell [$inst getName]"
}

proc is_register_clock {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![is_clock_gate $inst] && ![$master isBlock]
                  && [[$iterm getMTerm] getName] eq "CLK"}]
}

# leaf buffers by the root of their tree
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
        continue
    }
    set output [clock_output $inst]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [input_loads $output] {
        if {[is_register_clock $iterm]} {
            lappend leaves([tree_root $inst]) $inst
            break
        }
    }
}

proc distance {inst iterm} {
    lassign [iterm_centre $iterm] x y
    set box [$inst getBBox]
    set inst_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set inst_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    return [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
}

# pins over the threshold
set over {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![is_register_clock $iterm]} {
            continue
        }
        # the worst of the corners, SS, in the report's unit, ps
        set slew [get_property [pin_of $iterm] slew_max]
        if {$slew > $sink_slew_ss} {
            lappend over [list $iterm $slew]
        }
    }
}
puts [format "eco sinks: %d register clock pins over %.0f ps at SS" [llength $over] $sink_slew_ss]

set moves {}
foreach item $over {
    lassign $item iterm slew
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        puts [format "eco sinks: %s (%.1f ps) has no buffer driver, left to sign-off" $pin $slew]
        continue
    }
    set own [$driver getInst]
    set best ""
    set best_distance [distance $own $iterm]
    foreach leaf $leaves([tree_root $own]) {
        if {$leaf ne $own && [distance $leaf $iterm] < $best_distance} {
            set best $leaf
            set best_distance [distance $leaf $iterm]
        }
    }
    if {$best eq ""} {
        puts [format "eco sinks: %s (%.1f ps) has no leaf of its tree nearer than %s, left to sign-off" \
            $pin $slew [$own getName]]
        continue
    }
    lappend moves [list $iterm $best]
    puts [format "eco sinks: %s (%.1f ps) from %s (%.1f um) to %s (%.1f um)" $pin $slew [$own getName] \
        [distance $own $iterm] [$best getName] $best_distance]
}

# The moves are made with the incremental global route open, which gives
# both nets of each move new guides and takes their wires off.
if {[llength $moves]} {
    global_route -start_incremental
    foreach move $moves {
        lassign $move iterm leaf
        $iterm disconnect
        $iterm connect [clock_output $leaf]
    }
    global_route -end_incremental -congestion_report_file $build_dir/6_1_sinks_congestion.rpt
}
puts "eco sinks: [llength $moves] register clock pins moved"

write_db $build_dir/6_1_sinks.odb
