# Scan chains by location, stitched after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return NULL
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock roots at the scan muxes
proc root_net {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads [$pin getInst]
            }
        }
        if {[llength $loads] != 1} {
            error "scan stitch: $port reaches [llength $loads] cells ahead of its scan mux"
        }
        set net [output_net [lindex $loads 0]]
        if {![is_repeater [lindex $loads 0]]} {
            return $net
        }
    }
}

proc scan_flops_below {root} {
    set flops {}
    set frontier [list $root]
    while {[llength $frontier] > 0} {
        set following {}
        foreach net $frontier {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} {
                    continue
                }
                set inst [$pin getInst]
                set master [$inst getMaster]
                if {[is_repeater $inst]} {
                    lappend following [output_net $inst]
                } elseif {[[$pin getMTerm] getName] ne "CLK"} {
                    continue
                } elseif {[$master findMTerm SI] ne "NULL"} {
                    lappend flops $inst
                } elseif {[string match ICG* [$master getName]]} {
                    lappend following [[$inst findITerm GCLK] getNet]
                }
            }
        }
        set frontier $following
    }
    return $flops
}

set groups [list \
    core_clk [scan_flops_below [root_net core_clk]] {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29} \
    far_clk  [scan_flops_below [root_net far_clk]]  {30 31}]

# one root per scan flop
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        set root_count([$inst getName]) 0
        incr scan_flops
    }
}
foreach {clock flops chains} $groups {
    foreach inst $flops {
        incr root_count([$inst getName])
    }
}
foreach name [array names root_count] {
    if {$root_count($name) != 1} {
        error "scan stitch: $name is below $root_count($name) clock roots"
    }
}

# chain items
# A synchronizer's first stage is stitched straight into its second stage,
# so that it never ends a chain or feeds another flop. Synthesis renames the
# second stage, so it is found as the flop that the first stage drives.
proc second_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    foreach pin [[lindex $nets 0] getITerms] {
        if {[$pin isInputSignal] && [is_repeater [$pin getInst]]} {
            lappend nets [output_net [$pin getInst]]
        }
    }
    set found {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "D" && [[[$pin getInst] getMaster] findMTerm SI] ne "NULL"} {
                lappend found [$pin getInst]
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan stitch: [$inst getName] drives [llength $found] flops"
    }
    return [lindex $found 0]
}

proc chain_items {flops} {
    set second_stages {}
    foreach inst $flops {
        if {[string match *sync_stage1* [$inst getName]]} {
            dict set second_stages $inst [second_stage $inst]
        }
    }
    set paired [dict values $second_stages]
    set items {}
    foreach inst $flops {
        if {$inst in $paired} {
            continue
        }
        set members [list $inst]
        if {[dict exists $second_stages $inst]} {
            lappend members [dict get $second_stages $inst]
        }
        lappend items [concat [inst_centre $inst] [list $members]]
    }
    return $items
}

# order
# The flops of one clock are cut into horizontal bands of equal count, one
# per chain in pin order. A chain snakes through its band in an even number
# of lanes, so both ends stay on the west side next to the scan pins.
proc lane_count {band} {
    set xs [lsort -integer [lmap item $band {lindex $item 0}]]
    set ys [lsort -integer [lmap item $band {lindex $item 1}]]
    set width [expr {max([lindex $xs end] - [lindex $xs 0], 1)}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set lanes [expr {2 * round(sqrt([llength $band] * $height / (3.0 * $width)) / 2)}]
    return [expr {max(2, min($lanes, [llength $band] / 4 * 2))}]
}

proc band_order {items chains} {
    set total 0
    foreach item $items {
        incr total [llength [lindex $item 2]]
    }
    set bands {}
    set band {}
    set count 0
    foreach item [lsort -integer -index 1 $items] {
        lappend band $item
        incr count [llength [lindex $item 2]]
        if {[llength $bands] < [llength $chains] - 1 &&
            $count >= round(([llength $bands] + 1) * $total / double([llength $chains]))} {
            lappend bands $band
            set band {}
        }
    }
    lappend bands $band

    set by_pins {}
    foreach index $chains {
        set in_y [lindex [port_centre [$::block findBTerm "scan_in\[$index\]"]] 1]
        set out_y [lindex [port_centre [$::block findBTerm "scan_out\[$index\]"]] 1]
        lappend by_pins [list $index [expr {$in_y + $out_y}] [expr {$in_y > $out_y}]]
    }

    set order {}
    foreach band $bands chain [lsort -integer -index 1 $by_pins] {
        lassign $chain index pin_y downward
        set lanes [lane_count $band]
        set path {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set first [expr {$lane * [llength $band] / $lanes}]
            set last [expr {($lane + 1) * [llength $band] / $lanes - 1}]
            set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
            lappend path {*}[lsort -integer $direction -index 0 [lrange $band $first $last]]
        }
        if {$downward} {
            set path [lreverse $path]
        }
        set flops {}
        foreach item $path {
            lappend flops {*}[lindex $item 2]
        }
        lappend order $index $flops
    }
    return $order
}

# stitch
# The scan outputs are tied low in the RTL, so each port leaves its constant
# net before the chain drives it.
proc stitch {index flops} {
    set in_term [$::block findBTerm "scan_in\[$index\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_in\[$index\]"]
        $in_term connect $net
    }
    foreach inst $flops {
        set data_in [$inst findITerm SI]
        $data_in disconnect
        $data_in connect $net
        set data_out [$inst findITerm QN]
        set net [$data_out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
            $data_out connect $net
        }
    }
    set out_term [$::block findBTerm "scan_out\[$index\]"]
    set constant [$out_term getNet]
    if {$constant ne "NULL"} {
        $out_term disconnect
        lappend ::constants $constant
    }

    # The last flop may also feed logic, so a buffer beside the port drives
    # it, as buffer_ports does for the other outputs.
    set buffer [odb::dbInst_create $::block $::port_buffer_master "scan_out_buffer_$index"]
    lassign [port_centre $out_term] x y
    set x [expr {max($x, [$::core xMin])}]
    set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - [$::port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $::block "scan_out_port_$index"]
    [$buffer findITerm Y] connect $port_net
    $out_term connect $port_net
}

proc wire_length {index flops} {
    set points [list [port_centre [$::block findBTerm "scan_in\[$index\]"]]]
    foreach inst $flops {
        lappend points [inst_centre $inst]
    }
    lappend points [port_centre [$::block findBTerm "scan_out\[$index\]"]]
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return [expr {$length / double($::dbu)}]
}

set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set constants {}
set report_lines {}
set summary {}
foreach {clock flops chains} $groups {
    set lengths {}
    foreach {index chain} [band_order [chain_items $flops] $chains] {
        if {[string match *sync_stage1* [[lindex $chain end] getName]]} {
            error "scan stitch: chain $index ends on [[lindex $chain end] getName]"
        }
        stitch $index $chain
        lappend lengths [llength $chain]
        lappend report_lines [list $index $clock [llength $chain] [wire_length $index $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
    lappend summary "[llength $chains] $clock chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# constants and ties left without a load
foreach net [lsort -unique $constants] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set scan_data_tie [$block findNet scan_in_tie_net]
if {$scan_data_tie ne "NULL" && [llength [$scan_data_tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$scan_data_tie getITerms] 0] getInst]
    odb::dbNet_destroy $scan_data_tie
}

# report
set handle [open $build_dir/scan_chains.rpt w]
puts $handle "chain  clock     flops  wire_um  first / last flop"
foreach line [lsort -integer -index 0 $report_lines] {
    lassign $line index clock length wire first last
    puts $handle [format "%5d  %-8s  %5d  %7.0f  %s / %s" $index $clock $length $wire \
        [string map {\\ {}} $first] [string map {\\ {}} $last]]
}
close $handle
puts "scan stitch: $scan_flops scan flops, [join $summary {, }]"
