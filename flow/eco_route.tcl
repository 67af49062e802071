# Nets to route and held wires for the ECO route of lugano_mig

source flow/setup.tcl
read_db $build_dir/6_2_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $build_dir/6_eco_reference.tcl
source flow/eco_helpers.tcl

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# changed nets
# A cell swapped in place to a master of the same size and pins keeps its
# wires.
set db [ord::get_db]
set swapped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![info exists net_before($name)] || $net_before($name) ne [net_pins $net]} {
        set route_net($name) $net
    }
}
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists before($name)] && $before($name) ne $now && [lrange $before($name) 1 2] eq [lrange $now 1 2]
        && [master_shape [$db findMaster [lindex $before($name) 0]]] eq [master_shape [$inst getMaster]]} {
        incr swapped
        continue
    }
    if {![info exists before($name)] || $before($name) ne $now} {
        lappend changed_insts $inst
        foreach net [signal_nets $inst] {
            set route_net([$net getName]) $net
        }
    }
}

# A few nets have lost their wires in the ECO's database although their
# pins did not change, since the repair's incremental global route took
# them off. They are routed too.
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [info exists route_net([$net getName])]
        || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set route_net([$net getName]) $net
    incr unwired
}
set changed [expr {[array size route_net] - $unwired}]

# nets that the router named in earlier rounds
set named 0
if {[file exists $build_dir/6_3_route_named.txt]} {
    set handle [open $build_dir/6_3_route_named.txt]
    foreach name [split [string trim [read $handle]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 402 "net $name named by an earlier route round is not in the design"
        }
        set route_net($name) $net
        incr named
    }
    close $handle
}

# wires over new or changed cells
# A held wire on M1 or M2, or a V1 via, inside a new or changed cell would
# short to the cell's own shapes or block its pins, and the router does not
# report a held shape against a cell. Such nets are routed too. The cells
# are binned by micron for the search.
set bin 1000
foreach inst $changed_insts {
    set box [$inst getBBox]
    for {set bin_x [expr {[$box xMin] / $bin}]} {$bin_x <= [$box xMax] / $bin} {incr bin_x} {
        for {set bin_y [expr {[$box yMin] / $bin}]} {$bin_y <= [$box yMax] / $bin} {incr bin_y} {
            lappend cell_bins($bin_x,$bin_y) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc over_changed_cell {shapes} {
    global bin cell_bins
    foreach shape $shapes {
        if {[llength $shape] == 3} {
            lassign $shape via x1 y1
            if {[[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            set x2 $x1
            set y2 $y1
        } else {
            lassign $shape layer x1 y1 x2 y2
            if {[$layer getName] ni {M1 M2}} {
                continue
            }
        }
        for {set bin_x [expr {$x1 / $bin}]} {$bin_x <= $x2 / $bin} {incr bin_x} {
            for {set bin_y [expr {$y1 / $bin}]} {$bin_y <= $y2 / $bin} {incr bin_y} {
                if {![info exists cell_bins($bin_x,$bin_y)]} {
                    continue
                }
                foreach box $cell_bins($bin_x,$bin_y) {
                    lassign $box left bottom right top
                    if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set over_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [info exists route_net([$net getName])] || [$net getWire] eq "NULL"} {
        continue
    }
    set shapes [wire_shapes $net]
    if {[over_changed_cell $shapes]} {
        set route_net([$net getName]) $net
        incr over_cells
    } else {
        set held_shapes([$net getName]) $shapes
    }
}

puts "eco route: $swapped cells swapped in place, [llength $changed_insts] new or changed cells,\
    $changed nets on them, $unwired other nets without wires, $over_cells nets with wires over those cells\
    and $named nets named by earlier rounds"

set handle [open $build_dir/6_3_route_nets.txt w]
foreach name [lsort [array names route_net]] {
    puts $handle $name
}
close $handle

# guides of the nets to route
set handle [open $build_dir/6_3_route.guide w]
foreach name [lsort [array names route_net]] {
    set net $route_net($name)
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
        utl::error FLW 403 "net $name has no global route guides for the ECO route"
    }
    puts $handle $name
    puts $handle "("
    foreach guide $guides {
        set box [$guide getBox]
        puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $handle ")"
}
close $handle

# held wires
# The held nets keep their regular wires and get no guides, so the router
# leaves them in place. It checks corner spacing and end-of-line keep-out
# only against regular wires, not against special shapes, which is how R22
# left markers at held line ends.
foreach name [array names route_net] {
    set wire [$route_net($name) getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco route: [array size route_net] nets to route, [array size held_shapes] nets held"

# The router crashed at its end, while it wrote access points back, on a
# database read from odb with held wires. Read from DEF, it did not.
write_def $build_dir/6_3_route_held.def
