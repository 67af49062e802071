# Planned core_clk trunk

source flow/clock_helpers.tcl

# clock roots
set core_port [$block findBTerm core_clk]
set core_mux [[lindex [input_loads [$core_port getNet]] 0] getInst]
set select_inverter [[[[$core_mux findITerm A2] getNet] getFirstOutput] getInst]
set root_net [clock_output $core_mux]
set pin_box [[lindex [$core_port getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# regional gates and always-on registers
set regions {}
set aon_pins {}
foreach iterm [input_loads $root_net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [regexp {u_([a-z]+)_gate} [$inst getName] -> region]} {
        lappend regions $region
        set gate($region) $inst
        set enable_register($region) [[[[$inst findITerm ENA] getNet] getFirstOutput] getInst]
    } else {
        lappend aon_pins $iterm
    }
}
if {[llength $regions] != 4} {
    utl::error FLW 201 "expected four regional gates on [$root_net getName], found [llength $regions]"
}

# region centres
foreach region $regions {
    set sum_x 0.0
    set sum_y 0.0
    set sinks [sinks_behind [clock_output $gate($region)]]
    foreach iterm $sinks {
        lassign [iterm_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tap_x($region) [expr {$sum_x / [llength $sinks]}]
    set tap_y($region) [expr {$sum_y / [llength $sinks]}]
    puts [format "clock trunk: %-6s %6d sinks, tap at (%.1f, %.1f)" $region [llength $sinks] $tap_x($region) $tap_y($region)]
}

# clock cell keep-outs
# Taps and gates are set down clear of every SRAM halo and hard blockage. The
# legalizer moves a cell off an SRAM to the nearest side, so a tap and its
# gate could end up on opposite sides with a long, late wire round the SRAM.
# Soft blockages stay open, since the legalizer places cells there.
set keepout_margin 3.0
set clock_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend clock_keepouts [list [expr {[um [$box xMin]] - $keepout_margin}] \
            [expr {[um [$box yMin]] - $keepout_margin}] [expr {[um [$box xMax]] + $keepout_margin}] \
            [expr {[um [$box yMax]] + $keepout_margin}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend clock_keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set core_box [$block getCoreArea]
set core_limits [list [um [$core_box xMin]] [um [$core_box yMin]] [um [$core_box xMax]] [um [$core_box yMax]]]

proc keepouts_at {x y} {
    set boxes {}
    foreach box $::clock_keepouts {
        lassign $box x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            lappend boxes $box
        }
    }
    return $boxes
}

proc is_clear {x y} {
    lassign $::core_limits x_min y_min x_max y_max
    return [expr {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max && ![llength [keepouts_at $x $y]]}]
}

# nearest clear point outside the keep-outs
proc nearest_clear {x y} {
    if {[is_clear $x $y]} {
        return [list $x $y]
    }
    set best ""
    foreach box [keepouts_at $x $y] {
        lassign $box x_min y_min x_max y_max
        foreach point [list [list [expr {$x_min - 0.5}] $y] [list [expr {$x_max + 0.5}] $y] \
                           [list $x [expr {$y_min - 0.5}]] [list $x [expr {$y_max + 0.5}]]] {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {[is_clear $px $py] && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $px $py]
            }
        }
    }
    if {$best eq ""} {
        return [list $x $y]
    }
    return [lrange $best 1 2]
}

foreach region $regions {
    lassign [nearest_clear $tap_x($region) $tap_y($region)] x y
    if {$x != $tap_x($region) || $y != $tap_y($region)} {
        puts [format "clock trunk: %-6s tap moved off an SRAM or blockage to (%.1f, %.1f)" $region $x $y]
        set tap_x($region) $x
        set tap_y($region) $y
    }
}

# root cluster area
# The hard keep-out at the south centre holds the root cluster. Its free
# sites are filled by hand, since the legalizer keeps cells out of it.
set cluster_box ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [dbu $pin_x] && [$box xMax] >= [dbu $pin_x]
        && [$box yMin] <= [[$block getCoreArea] yMin]} {
        set cluster_box $box
        set cluster_blockage $blockage
    }
}
if {$cluster_box eq ""} {
    utl::error FLW 202 "no keep-out found at the core_clk pin"
}
set cluster_left [$cluster_box xMin]
set cluster_right [$cluster_box xMax]
set cluster_x [um [expr {([$cluster_box xMin] + [$cluster_box xMax]) / 2}]]
set cluster_y [um [expr {([$cluster_box yMin] + [$cluster_box yMax]) / 2}]]

set cluster_rows {}
set cluster_cells {}
set cluster_held 1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$cluster_box yMin] && [$box yMax] <= [$cluster_box yMax]
        && [$box xMin] <= $cluster_left && [$box xMax] >= $cluster_right} {
        lappend cluster_rows $row
        set occupied([$box yMin]) {}
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $cluster_left && [$box xMin] < $cluster_right && [info exists occupied([$box yMin])]} {
        lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

proc site_free {row_y left right} {
    foreach span $::occupied($row_y) {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# place and fix in the cluster
proc place_in_cluster {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $::cluster_rows {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [$box yMin]
        set distance_y [expr {abs($row_y - [dbu $y])}]
        set origin [$box xMin]
        for {set step 0} {$step * $site < $::cluster_right - $::cluster_left} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$origin + (round(([dbu $x] - $width / 2 - $origin) / double($site)) + $sign * $step) * $site}]
                set right [expr {$left + $width}]
                if {$left < $::cluster_left || $right > $::cluster_right || ![site_free $row_y $left $right]} {
                    continue
                }
                set cost [expr {$distance_y + abs($left + $width / 2 - [dbu $x])}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $left $row_y [$row getOrient]]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 203 "no free site for [$inst getName] in the root cluster"
    }
    lassign $best cost left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    lappend ::occupied($row_y) [list $left [expr {$left + $width}]]
    lappend ::cluster_cells $inst
}

# clock tree in SLVT
# Every clock cell from the pin to the registers is SLVT but the small delay
# stages, because with LVT leaf trees the slowest registers clocked near
# 365 ps at the slow corner, beyond the specification's 350 ps.
set db [ord::get_db]
foreach inst [list $core_mux $select_inverter {*}[lmap region $regions {set gate($region)}]] {
    $inst swapMaster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
}

# scan mux and root buffer beside the pin
set root_cell BUFx12f_ASAP7_75t_SL
set core_bottom [um [[$block getCoreArea] yMin]]
place_in_cluster $core_mux $pin_x $core_bottom
place_in_cluster $select_inverter [expr {$pin_x - 1.0}] $core_bottom
set root_buffer [insert_buffer -net [$root_net getName] -buffer_cell $root_cell \
    -location [list $pin_x $core_bottom] -buffer_name clock_root -net_name clock_root_feed]
set root_buffer [$block findInst [get_full_name $root_buffer]]
$root_buffer setSourceType NETLIST
place_in_cluster $root_buffer $pin_x [expr {$core_bottom + 0.27}]

# gates and enable register
# Each gate sits a few microns from the root on the side of its tap. The
# four gates share one enable register, which sits among them, so the enable
# path keeps most of the cycle.
set gate_offset 3.0
set enable_drivers {}
foreach region $regions {
    set dx [expr {$tap_x($region) - $cluster_x}]
    set dy [expr {$tap_y($region) - $cluster_y}]
    set length [expr {max(hypot($dx, $dy), 1.0)}]
    set gate_x($region) [expr {$cluster_x + $gate_offset * $dx / $length}]
    set gate_y($region) [expr {$cluster_y + $gate_offset * $dy / $length / 2}]
    place_in_cluster $gate($region) $gate_x($region) $gate_y($region)
    dict lappend enable_drivers [$enable_register($region) getName] $region
}
dict for {name fed} $enable_drivers {
    set sum_x 0.0
    set sum_y 0.0
    foreach region $fed {
        set sum_x [expr {$sum_x + $gate_x($region)}]
        set sum_y [expr {$sum_y + $gate_y($region)}]
    }
    place_in_cluster [$block findInst $name] [expr {$sum_x / [llength $fed]}] [expr {$sum_y / [llength $fed] + 0.27}]
}

# always-on registers around the root
# A register with a wide fanout stays where the placer put it, at the centre
# of its loads. Pulled into the cluster, the registered core reset missed
# setup by 190 ps at the far corners of the die.
proc fanout_behind {net} {
    set count 0
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [clock_output $inst] ne "NULL"} {
            incr count [fanout_behind [clock_output $inst]]
        } else {
            incr count
        }
    }
    return $count
}

set wide_fanout 64
foreach iterm $aon_pins {
    set inst [$iterm getInst]
    set output [$inst findITerm QN]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [fanout_behind [$output getNet]] > $wide_fanout} {
        puts "clock trunk: [$inst getName] drives [fanout_behind [$output getNet]] loads and stays in place"
        continue
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        place_in_cluster $inst $cluster_x $cluster_y
    }
}

# trunk rule
# Even multiples of the minimum width are illegal on M6 and M7 in the kit's
# rules, so the trunk keeps the minimum width and doubles the spacing.
create_ndr -name clock_trunk -width {M6:M7 *1} -spacing {M6:M7 *2}

# trunk stages, tap first
set trunk_cell BUFx12f_ASAP7_75t_SL
set tap_cell BUFx24_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_L
set trunk_step 70.0

foreach region $regions {
    set gate_net [clock_output $gate($region)]
    set rise [expr {$tap_y($region) - $gate_y($region)}]
    set run [expr {$tap_x($region) - $gate_x($region)}]
    set path [expr {abs($rise) + abs($run)}]
    set stages [expr {max(1, int(ceil($path / $trunk_step)))}]

    # up the M7 leg, then along M6
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set along [expr {$path * $stage / $stages}]
        if {$along <= abs($rise)} {
            set x $gate_x($region)
            set y [expr {$gate_y($region) + ($rise < 0 ? -$along : $along)}]
        } else {
            set x [expr {$gate_x($region) + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
            set y $tap_y($region)
        }
        if {$stage == $stages} {
            set tap($region) [insert_stage $gate_net [input_loads $gate_net] $tap_cell $x $y ${region}_clock_tap]
        } else {
            insert_stage $gate_net [input_loads $gate_net] $trunk_cell $x $y ${region}_clock_trunk
        }
    }
}

# fine-grained gates beside the taps
# Each gate moves to 40% of the way from its tap to its registers and is sized
# up, so its registers do not wait for two region-wide trees. Gates with more
# than a hundred registers hang on the tap itself, and the rest in groups on
# drivers behind it. Closer to the tap, the mover's 160 gates and their delay
# stages crowd one bin, where every clock pin's via stack congests the router.
set gate_reach 0.4
set wide_gate_sinks 100

# search steps out of a keep-out
set reach_step 0.02
set reach_steps 40
set gates_moved 0
set gates_per_driver 16
set gate_driver_cell BUFx12f_ASAP7_75t_SL
set moved_gate_cell [$db findMaster ICGx4_ASAP7_75t_SL]
foreach region $regions {
    set tap_net [clock_output $tap($region)]
    set fine {}
    foreach iterm [input_loads $tap_net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            set sum_x 0.0
            set sum_y 0.0
            set sinks [sinks_behind [clock_output $inst]]
            foreach sink $sinks {
                lassign [iterm_centre $sink] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set dx [expr {$sum_x / [llength $sinks] - $tap_x($region)}]
            set dy [expr {$sum_y / [llength $sinks] - $tap_y($region)}]
            $inst swapMaster $moved_gate_cell
            set reach $gate_reach
            for {set step 0} {$step <= $reach_steps} {incr step} {
                set trial [expr {$gate_reach + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $reach_step}]
                if {[is_clear [expr {$tap_x($region) + $trial * $dx}] [expr {$tap_y($region) + $trial * $dy}]]} {
                    set reach $trial
                    break
                }
            }
            if {$reach != $gate_reach} {
                incr gates_moved
            }
            $inst setLocation [dbu [expr {$tap_x($region) + $reach * $dx}]] [dbu [expr {$tap_y($region) + $reach * $dy}]]
            if {[llength $sinks] <= $wide_gate_sinks} {
                lappend fine [list [expr {atan2($dy, $dx)}] $iterm]
            }
        }
    }
    set fine [lsort -real -index 0 $fine]
    set gate_drivers($region) {}
    for {set first 0} {$first < [llength $fine]} {incr first $gates_per_driver} {
        set chunk [lrange $fine $first [expr {$first + $gates_per_driver - 1}]]
        set angle [lindex $chunk [expr {[llength $chunk] / 2}] 0]
        set x [expr {$tap_x($region) + 2.0 * cos($angle)}]
        set y [expr {$tap_y($region) + 2.0 * sin($angle)}]
        if {![is_clear $x $y]} {
            set x $tap_x($region)
            set y $tap_y($region)
        }
        lappend gate_drivers($region) [insert_stage $tap_net [lmap item $chunk {lindex $item 1}] \
            $gate_driver_cell $x $y ${region}_clock_gates]
    }

    # leaf tree root for the rest
    set rest {}
    foreach iterm [input_loads $tap_net] {
        set inst [$iterm getInst]
        if {![is_clock_gate $inst] && [lsearch -exact $gate_drivers($region) $inst] < 0} {
            lappend rest $iterm
        }
    }
    set leaf_root($region) [insert_stage $tap_net $rest $trunk_cell $tap_x($region) $tap_y($region) ${region}_clock_leaf]
    set gate_nets($region) [concat [list $tap_net] [lmap driver $gate_drivers($region) {clock_output $driver}]]
    puts "clock trunk: $region, [llength $fine] fine-grained gates on [llength $gate_drivers($region)] drivers beside the tap"
}
puts "clock trunk: $gates_moved gates moved along their line, clear of the SRAMs and blockages"

# always-on delay trunk
set tap(aon) [insert_stage $root_net $aon_pins $trunk_cell $cluster_x $cluster_y aon_clock_tap]
place_in_cluster $tap(aon) $cluster_x $cluster_y
set leaf_root(aon) $tap(aon)
set gate_nets(aon) {}
set branches [concat $regions aon]

# delay stage in front of a tap
proc add_delay {branch} {
    set front [list [$::tap($branch) findITerm A]]
    lassign [$::tap($branch) getLocation] x y
    set buffer [insert_stage [[lindex $front 0] getNet] $front $::delay_cell [um $x] [um $y] ${branch}_clock_delay]
    incr ::delay_count($branch)
    lappend ::tap_stages($branch) $buffer
    if {$branch eq "aon" && $::cluster_held} {
        place_in_cluster $buffer $::cluster_x $::cluster_y
    }
}

proc tap_arrival {branch} {
    return [get_property [pin_of [$::tap($branch) findITerm Y]] arrival_max_rise]
}

foreach branch $branches {
    set delay_count($branch) 0
    set tap_stages($branch) {}
}

# trunk rule on the root and trunk nets
assign_ndr -ndr clock_trunk -net [[[$core_mux findITerm Y] getNet] getName]
assign_ndr -ndr clock_trunk -net [$root_net getName]
foreach region $regions {
    set net [clock_output $gate($region)]
    while {1} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        set loads [lmap iterm [input_loads $net] {$iterm getInst}]
        if {[lsearch -exact $loads $tap($region)] >= 0} {
            break
        }
        set net [clock_output [lindex $loads 0]]
    }
}
