# Floorplan and scan targets of lugano_mig, on the floorplan and placed databases

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/lugano_mig"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$build_dir/3_place.odb"}]

set failures 0

proc result {ok name detail} {
    if {$ok} {
        puts [format "pass  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

proc open_block {path} {
    if {![file exists $path]} {
        puts "FAIL  missing database $path"
        exit 1
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

proc um {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc box_area {block box} {
    return [expr {[um $block [$box dx]] * [um $block [$box dy]]}]
}

proc is_physical {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# starting utilization, at the floorplan, taps and macros included
set block [open_block $floorplan_db]
set core [$block getCoreArea]
set core_area [box_area $block $core]
set used 0.0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[regexp {^DFF[HL]Q} [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
set start_utilization [expr {100.0 * $used / $core_area}]
result [expr {abs($start_utilization - 53.0) <= 1.0}] utilization \
    [format "%.1f%% of %.0f um2 at the floorplan, target 53%% within 1 point" $start_utilization $core_area]

# Only the asynchronous-reset synchronizer flops have no scan version.
result [expr {[llength $plain_flops] == 0}] scan_flops \
    "[llength $plain_flops] flops without scan at the floorplan [lrange $plain_flops 0 4]"

# outline
set width [um $block [$core dx]]
set height [um $block [$core dy]]
set aspect [expr {$width / $height}]
result [expr {abs($aspect - 1.4) <= 0.01}] outline [format "core %.2f x %.2f um, %.3f:1" $width $height $aspect]

# everything else on the placed design
set block [open_block $placed_db]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um $block [$core xMin]]
set core_right [um $block [$core xMax]]
set core_bottom [um $block [$core yMin]]
set core_top [um $block [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set die_left [um $block [$die xMin]]
set die_right [um $block [$die xMax]]
set die_bottom [um $block [$die yMin]]
set die_top [um $block [$die yMax]]
set die_middle_x [expr {($die_left + $die_right) / 2}]
set die_middle_y [expr {($die_bottom + $die_top) / 2}]

set cells 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {![$master isBlock] && ![is_physical $master]} {
        set cells [expr {$cells + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
}
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"
puts [format "note  placed standard cells %.0f um2" $cells]

# local density by region
# Bins of 5 um are weighted by the region's cell area in each, and halos and
# macros count as full. Above 70% the clock tree and hold buffers have too
# little room.
set regions {
    host      {u_host_ingress u_write_buffer u_host_egress u_command_unit}
    directory {u_remap_directory u_near_port}
    slots     {u_slot_table u_park_queue}
    mover     {u_mover u_far_port u_request_fifo u_event_fifo}
}
set unit_region [dict create]
foreach {region units} $regions {
    foreach unit $units {
        dict set unit_region $unit $region
    }
}
set bin 5.0

proc overlap_by_bin {block box target} {
    upvar $target area
    set x_min [expr {[um $block [$box xMin]] - $::core_left}]
    set x_max [expr {[um $block [$box xMax]] - $::core_left}]
    set y_min [expr {[um $block [$box yMin]] - $::core_bottom}]
    set y_max [expr {[um $block [$box yMax]] - $::core_bottom}]
    for {set i [expr {int($x_min / $::bin)}]} {$i * $::bin < $x_max} {incr i} {
        for {set j [expr {int($y_min / $::bin)}]} {$j * $::bin < $y_max} {incr j} {
            set width [expr {min($x_max, ($i + 1) * $::bin) - max($x_min, $i * $::bin)}]
            set height [expr {min($y_max, ($j + 1) * $::bin) - max($y_min, $j * $::bin)}]
            if {$width > 0 && $height > 0} {
                set key $i,$j
                if {![info exists area($key)]} {
                    set area($key) 0.0
                }
                set area($key) [expr {$area($key) + $width * $height}]
            }
        }
    }
}

array set bin_free {}
foreach row [$block getRows] {
    overlap_by_bin $block [$row getBBox] bin_free
}
array set bin_blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        overlap_by_bin $block [$blockage getBBox] bin_blocked
    }
}
array set bin_used {}
array set bin_region {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    set key [expr {int(([um $block [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_left) / $bin)}],[expr \
        {int(([um $block [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_bottom) / $bin)}]
    if {![info exists bin_used($key)]} {
        set bin_used($key) 0.0
    }
    set bin_used($key) [expr {$bin_used($key) + $area}]
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $unit_region $unit]} {
        set region [dict get $unit_region $unit]
        if {![info exists bin_region($region,$key)]} {
            set bin_region($region,$key) 0.0
        }
        set bin_region($region,$key) [expr {$bin_region($region,$key) + $area}]
    }
}
set dense {}
set figures {}
foreach {region units} $regions {
    set weighted 0.0
    set total 0.0
    foreach name [array names bin_region $region,*] {
        set key [lindex [split $name ,] 1],[lindex [split $name ,] 2]
        # Before legalization a cell can sit just outside the core.
        if {![info exists bin_free($key)]} {
            continue
        }
        set room [expr {$bin_free($key) - ([info exists bin_blocked($key)] ? $bin_blocked($key) : 0.0)}]
        if {$room < 0.2 * $bin * $bin} {
            continue
        }
        set weighted [expr {$weighted + $bin_region($name) * $bin_used($key) / $room}]
        set total [expr {$total + $bin_region($name)}]
    }
    set density [expr {$total > 0 ? 100.0 * $weighted / $total : 0.0}]
    lappend figures [format "%s %.0f%%" $region $density]
    if {$total == 0 || $density > 70.0} {
        lappend dense $region
    }
}
result [expr {[llength $dense] == 0}] region_density "[join $figures {, }], limit 70%"

# clock root keep-out
# A hard blockage of at least 14 x 9 um at the core_clk pin on the south
# edge, empty before the clock step
set clock_pin_x {}
set clock_term [$block findBTerm core_clk]
if {$clock_term ne "NULL"} {
    set pin_box [[lindex [$clock_term getBPins] 0] getBBox]
    set clock_pin_x [um $block [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
}
set keepout {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set x_min [um $block [$box xMin]]
    set x_max [um $block [$box xMax]]
    set y_min [um $block [$box yMin]]
    set y_max [um $block [$box yMax]]
    if {$clock_pin_x ne "" && $x_min < $clock_pin_x && $x_max > $clock_pin_x &&
        $y_min <= $core_bottom + 0.5 && $x_max - $x_min >= 14.0 && $y_max - $y_min >= 9.0} {
        set keepout [list $x_min $y_min $x_max $y_max]
    }
}
set intruders {}
if {$keepout ne ""} {
    lassign $keepout x_min y_min x_max y_max
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[um $block [$box xMax]] > $x_min && [um $block [$box xMin]] < $x_max &&
            [um $block [$box yMax]] > $y_min && [um $block [$box yMin]] < $y_max} {
            lappend intruders [$inst getName]
        }
    }
}
result [expr {$keepout ne "" && [llength $intruders] == 0}] clock_keepout \
    "blockage {$keepout}, [llength $intruders] cells inside [lrange $intruders 0 4]"

# pins
# Each rule gives a port pattern, its edge and the span along that edge as
# fractions of the die, first rule that matches wins.
set pin_rules {
    {core_clk core_rst_n scan_clk m2s_valid m2s_ready} bottom 0.47 0.53
    {m2s_*}                                           bottom 0.0  0.5
    {s2m_*}                                           bottom 0.5  1.0
    {near_req_*}                                      top    0.0  0.6
    {near_rsp_*}                                      top    0.45 1.0
    {far_clk far_rst_n}                               right  0.47 0.53
    {far_*}                                           right  0.0  1.0
    {scan_*}                                          left   0.0  1.0
}
set signal_layers {M4 M5 M6 M7}
set supply_layers {M8 M9}
set misplaced {}
set signal_count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    set pins [$term getBPins]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ni $supply_layers} {
                    lappend misplaced "$name on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr signal_count
    if {[llength $pins] == 0} {
        lappend misplaced "$name has no pin"
        continue
    }
    set pin [lindex $pins 0]
    set box [$pin getBBox]
    set x [um $block [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um $block [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {$layer ni $signal_layers} {
        lappend misplaced "$name on $layer"
    }
    if {abs($y - $die_bottom) < 0.5} {
        set edge bottom
        set along [expr {($x - $die_left) / ($die_right - $die_left)}]
    } elseif {abs($y - $die_top) < 0.5} {
        set edge top
        set along [expr {($x - $die_left) / ($die_right - $die_left)}]
    } elseif {abs($x - $die_left) < 0.5} {
        set edge left
        set along [expr {($y - $die_bottom) / ($die_top - $die_bottom)}]
    } elseif {abs($x - $die_right) < 0.5} {
        set edge right
        set along [expr {($y - $die_bottom) / ($die_top - $die_bottom)}]
    } else {
        lappend misplaced "$name off the die edge"
        continue
    }
    set matched 0
    foreach {patterns want_edge from to} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {$matched} {
            if {$edge ne $want_edge || $along < $from || $along > $to} {
                lappend misplaced [format "%s on %s at %.2f" $name $edge $along]
            }
            break
        }
    }
    if {!$matched} {
        lappend misplaced "$name has no rule"
    }
}
result [expr {[llength $misplaced] == 0}] pins \
    "$signal_count signal pins, [llength $misplaced] off plan [lrange $misplaced 0 5]"

# macros
# In R0 every SRAM pin is on the west edge and MY puts them on the east edge.
# Landing banks are told from the bitmap by their two clocks.
proc macro_record {block inst} {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set pins_east [expr {$orient eq "MY"}]
    return [dict create name [$inst getName] orient $orient pins_east $pins_east \
        x_min [um $block [$box xMin]] x_max [um $block [$box xMax]] \
        y_min [um $block [$box yMin]] y_max [um $block [$box yMax]] \
        fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]]
}

set directory {}
set landing {}
set column {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    switch $master_name {
        fakeram_256x64 {
            lappend directory [macro_record $block $inst]
        }
        fakeregfile_128x64 {
            lappend column [macro_record $block $inst]
        }
        fakeregfile_64x64 {
            if {[[$inst findITerm rclk] getNet] ne [[$inst findITerm wclk] getNet]} {
                lappend landing [macro_record $block $inst]
            } else {
                lappend column [macro_record $block $inst]
            }
        }
    }
}

proc by_x {a b} {
    return [expr {[dict get $a x_min] < [dict get $b x_min] ? -1 : 1}]
}

# Two columns of two, the west one MY and the east one R0, so that both pin
# edges face the channel between them.
proc facing_pair {records} {
    if {[llength $records] != 4} {
        return "[llength $records] macros"
    }
    set sorted [lsort -command by_x $records]
    set west [lrange $sorted 0 1]
    set east [lrange $sorted 2 3]
    foreach group [list $west $east] want {1 0} {
        lassign $group first second
        if {abs([dict get $first x_min] - [dict get $second x_min]) > 0.01} {
            return "[dict get $first name] and [dict get $second name] not in one column"
        }
        foreach record $group {
            if {[dict get $record pins_east] != $want} {
                return "[dict get $record name] is [dict get $record orient]"
            }
            if {![dict get $record fixed]} {
                return "[dict get $record name] is not fixed"
            }
        }
    }
    set channel [expr {[dict get [lindex $east 0] x_min] - [dict get [lindex $west 0] x_max]}]
    if {$channel < 8.0} {
        return [format "channel %.1f um" $channel]
    }
    return ""
}

set problem [facing_pair $directory]
if {$problem eq ""} {
    set west_edge [dict get [lindex [lsort -command by_x $directory] 0] x_min]
    if {abs($west_edge - $core_left) > 0.01} {
        set problem [format "west column %.2f um from the core edge" [expr {$west_edge - $core_left}]]
    }
}
result [expr {$problem eq ""}] directory_macros [expr {$problem eq "" ? "two facing columns on the west edge" : $problem}]

set problem [facing_pair $landing]
if {$problem eq ""} {
    set west_edge [dict get [lindex [lsort -command by_x $landing] 0] x_min]
    if {$west_edge < $core_left + 0.6 * $core_width} {
        set problem [format "landing starts at %.1f um, west of the east part" $west_edge]
    }
}
result [expr {$problem eq ""}] landing_macros [expr {$problem eq "" ? "two facing columns in the east" : $problem}]

# bitmap and park column
# One R0 column near the middle, flush with the north edge.
set problem ""
if {[llength $column] != 3} {
    set problem "[llength $column] macros"
} else {
    set top 0.0
    foreach record $column {
        if {abs([dict get $record x_min] - [dict get [lindex $column 0] x_min]) > 0.01} {
            set problem "[dict get $record name] out of the column"
        } elseif {[dict get $record pins_east]} {
            set problem "[dict get $record name] is [dict get $record orient]"
        } elseif {![dict get $record fixed]} {
            set problem "[dict get $record name] is not fixed"
        }
        set top [expr {max($top, [dict get $record y_max])}]
    }
    set middle [expr {([dict get [lindex $column 0] x_min] + [dict get [lindex $column 0] x_max]) / 2}]
    if {abs($middle - ($core_left + $core_right) / 2) > 0.15 * $core_width} {
        set problem [format "column at %.1f um, away from the middle" $middle]
    } elseif {$core_top - $top > 0.3} {
        set problem [format "column top %.2f um below the core edge" [expr {$core_top - $top}]]
    }
}
result [expr {$problem eq ""}] centre_macros [expr {$problem eq "" ? "one column in the middle, pins west" : $problem}]

# routing layers
# No signal wire above M7 in the database, and no routing layer setting in the
# flow that reaches past M7.
set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach layer {M8 M9} {
        set tech_layer [[[$block getDataBase] getTech] findLayer $layer]
        if {[$wire getLength] > 0 && [llength [$wire getGeometry]] > 0} {
            foreach shape [$wire getGeometry] {
                if {[$shape getTechLayer] eq $tech_layer} {
                    lappend high_wires [$net getName]
                    break
                }
            }
        }
    }
}
set settings {}
foreach script [glob -nocomplain flow/*.tcl] {
    set handle [open $script]
    set text [read $handle]
    close $handle
    foreach {match layers} [regexp -all -inline {set_routing_layers[^\n]*-(?:signal|clock)\s+(\S+)} $text] {
        if {[regexp {M[89]} $layers]} {
            lappend settings "[file tail $script]: $layers"
        }
    }
    foreach {match layer} [regexp -all -inline {(?:-max_routing_layer|-hor_layers|-ver_layers)\s+\{?([^\s\}]+)} $text] {
        if {$layer ni $signal_layers && $layer ni {M1 M2 M3}} {
            lappend settings "[file tail $script]: $layer"
        }
    }
}
result [expr {[llength $high_wires] == 0 && [llength $settings] == 0}] routing_layers \
    "[llength $high_wires] signal nets above M7 [lrange $high_wires 0 4], settings past M7: $settings"

# scan chains
# Every scan flop must be on one chain, and a chain keeps to one clock root.
# Before stitching only the count of scan flops is reported.
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc chain_next {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
        set following {}
        foreach current $frontier {
            foreach term [$current getBTerms] {
                set name [string map {\\ {}} [$term getName]]
                if {[string match scan_out* $name]} {
                    return [list port $name]
                }
            }
            foreach pin [$current getITerms] {
                set inst [$pin getInst]
                if {[$pin isOutputSignal]} {
                    continue
                }
                if {[[$pin getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[is_repeater $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend following [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $following
    }
    return {}
}

array set root_memo {}
proc clock_roots {net} {
    if {[info exists ::root_memo($net)]} {
        return $::root_memo($net)
    }
    set ::root_memo($net) {}
    set roots {}
    foreach term [$net getBTerms] {
        if {[$term getName] in {core_clk far_clk}} {
            lappend roots [$term getName]
        }
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master_name] || [[$inst getMaster] isBlock]} {
            set inputs {}
        } else {
            set inputs [$inst getITerms]
        }
        foreach pin $inputs {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set roots [concat $roots [clock_roots [$pin getNet]]]
            }
        }
    }
    set ::root_memo($net) [lsort -unique $roots]
    return $::root_memo($net)
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        set net [[$inst findITerm SI] getNet]
        if {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set stitched 1
            }
        }
    }
}
if {!$stitched} {
    puts "note  $scan_flops scan flops, chains not stitched in this database"
} else {
    set problems {}
    set on_chains 0
    set lengths {}
    # Port names may come escaped from the netlist.
    foreach term [$block getBTerms] {
        set ports([string map {\\ {}} [$term getName]]) $term
    }
    for {set index 0} {$index < 32} {incr index} {
        set name "scan_in\[$index\]"
        if {![info exists ports($name)] || [$ports($name) getNet] eq "NULL"} {
            lappend problems "$name missing"
            continue
        }
        set term $ports($name)
        set step [chain_next [$term getNet]]
        set length 0
        set roots {}
        while {[lindex $step 0] eq "flop"} {
            set flop [lindex $step 1]
            incr length
            set clock_net [[$flop findITerm CLK] getNet]
            set roots [lsort -unique [concat $roots [clock_roots $clock_net]]]
            if {$length > $scan_flops} {
                break
            }
            set step [chain_next [[$flop findITerm QN] getNet]]
        }
        if {[lindex $step 0] ne "port" || [lindex $step 1] ne "scan_out\[$index\]"} {
            lappend problems "chain $index ends at {$step}"
        }
        if {[llength $roots] > 1} {
            lappend problems "chain $index crosses $roots"
        }
        incr on_chains $length
        lappend lengths $length
    }
    result [expr {[llength $problems] == 0 && $on_chains == $scan_flops}] scan_chains \
        "$on_chains of $scan_flops scan flops on 32 chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end] [lrange $problems 0 4]"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
