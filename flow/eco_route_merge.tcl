# The ECO's routed nets put into the routed database, then fill

source flow/setup.tcl
read_db $build_dir/6_2_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source flow/eco_helpers.tcl

set handle [open $build_dir/6_3_route_nets.txt]
set route_nets [split [string trim [read $handle]] \n]
close $handle
set routed_wire [dict create]
source $build_dir/6_3_route_wires.tcl

# wires from the route's opcodes
# The router writes each path as one segment, via or patch, so only these
# opcodes are expected. Anything else stops the stage. A point whose
# opcode has bit 0x80 set is followed by its extension.
proc encode_wire {net codes} {
    global tech
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    odb::dbWireEncoder_begin $encoder $wire
    set x ""
    set y ""
    set started 0
    set count [llength $codes]
    for {set index 0} {$index < $count} {incr index 2} {
        set opcode [lindex $codes $index]
        set data [lindex $codes [expr {$index + 1}]]
        switch [expr {$opcode & 0x1f}] {
            0 {
                if {($opcode & 0xe0) != 0x60} {
                    utl::error FLW 411 "net [$net getName] has a path that is not of type ROUTED"
                }
                set layer [odb::dbTechLayer_getTechLayer $tech $data]
                # A net with a non-default rule gives it right after the path.
                # It is the net's own rule for the layer, which the comparison
                # after the merge checks.
                set next [lindex $codes [expr {$index + 2}]]
                if {$next ne "" && ($next & 0x1f) == 3} {
                    set rule [[$net getNonDefaultRule] getLayerRule $layer]
                    odb::dbWireEncoder_newPath $encoder $layer ROUTED $rule
                    incr index 2
                } else {
                    odb::dbWireEncoder_newPath $encoder $layer ROUTED
                }
                set x ""
                set y ""
                set started 0
            }
            4 - 5 {
                if {($opcode & 0x1f) == 4} {
                    set x $data
                } else {
                    set y $data
                }
                if {!$started && ($x eq "" || $y eq "")} {
                    continue
                }
                set started 1
                # A point with its own extension carries it in the next operand.
                if {$opcode & 0x80} {
                    incr index 2
                    if {([lindex $codes $index] & 0x1f) != 11} {
                        utl::error FLW 415 "net [$net getName] has a point extension without its operand"
                    }
                    odb::dbWireEncoder_addPoint $encoder $x $y [lindex $codes [expr {$index + 1}]]
                } else {
                    odb::dbWireEncoder_addPoint $encoder $x $y
                }
            }
            8 {
                odb::dbWireEncoder_addTechVia $encoder [odb::dbTechVia_getTechVia $tech $data]
            }
            14 {
                set rectangle [list $data]
                foreach offset {3 5 7} {
                    if {([lindex $codes [expr {$index + $offset - 1}]] & 0x1f) != 11} {
                        utl::error FLW 416 "net [$net getName] has a patch without its operands"
                    }
                    lappend rectangle [lindex $codes [expr {$index + $offset}]]
                }
                odb::dbWireEncoder_addRect $encoder {*}$rectangle
                incr index 6
            }
            12 {}
            16 {
                if {$data != 0} {
                    utl::error FLW 412 "net [$net getName] has a coloured via"
                }
            }
            default {
                utl::error FLW 413 "net [$net getName] has wire opcode [expr {$opcode & 0x1f}], which the merge does not take"
            }
        }
    }
    odb::dbWireEncoder_end $encoder
    odb::delete_dbWireEncoder $encoder
    return $wire
}

set merged 0
foreach name $route_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {![dict exists $routed_wire $name]} {
        continue
    }
    set codes [dict get $routed_wire $name]
    set wire [encode_wire $net $codes]
    # The route session read the design from DEF, where the non-default
    # rules' layer rules get other numbers than here (R24: 3 to 5 there for
    # 5 to 7 here). A rule number is therefore compared as the layer it
    # follows: each number of the route must stand for one layer only, and
    # the merged wire must carry the net's own rule for that layer.
    set routed {}
    set rule_layer [dict create]
    set layer ""
    foreach {opcode data} $codes {
        set opcode [expr {$opcode & 0x1f}]
        if {$opcode == 12} {
            continue
        }
        if {$opcode == 0} {
            set layer $data
        } elseif {$opcode == 3} {
            if {[dict exists $rule_layer $data] && [dict get $rule_layer $data] != $layer} {
                utl::error FLW 417 "net $name uses the route's rule $data on two layers"
            }
            dict set rule_layer $data $layer
            set data [list rule $layer]
        }
        lappend routed $opcode $data
    }
    set merged_codes {}
    foreach {opcode data} [wire_codes $wire] {
        if {$opcode == 0} {
            set layer $data
        } elseif {$opcode == 3} {
            set rule [[$net getNonDefaultRule] getLayerRule [odb::dbTechLayer_getTechLayer $tech $layer]]
            if {$rule eq "NULL" || [$rule getId] != $data} {
                utl::error FLW 418 "net $name carries a rule that is not its own on layer $layer"
            }
            set data [list rule $layer]
        }
        lappend merged_codes $opcode $data
    }
    if {$merged_codes ne $routed} {
        utl::error FLW 414 "net $name differs from its route after the merge"
    }
    incr merged
}
puts "eco route: $merged routed nets merged into the database"

if {![design_is_routed -verbose]} {
    utl::error FLW 401 "nets are left unrouted after the ECO route"
}
check_antennas -report_file $build_dir/6_eco_antennas.rpt

# A net that carries a port's name but not the port would share the name
# with the port in the written netlist.
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        puts "eco: net [$net getName] renamed, it is not on its port"
        $net rename "[$net getName]_internal"
    }
}

# fill and supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
report_design_area
write_db $build_dir/6_3_route.odb
