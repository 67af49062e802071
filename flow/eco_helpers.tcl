# Cell and net procedures shared by the ECO stages

# size and pin shapes of a master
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

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# The same cell in the other threshold voltage (SL or L), or "" where there
# is none. A master of another size or other pins stops the stage, because
# the routed wires and the parasitics of 6_3_route must stay valid.
proc other_vt {inst flavour stage} {
    set name [[$inst getMaster] getName]
    if {$flavour eq "SL"} {
        set changed [regsub {_L$} $name _SL other]
    } else {
        set changed [regsub {_SL$} $name _L other]
    }
    if {!$changed} {
        return ""
    }
    set master [[ord::get_db] findMaster $other]
    if {$master eq "NULL"} {
        return ""
    }
    if {[master_shape [$inst getMaster]] ne [master_shape $master]} {
        utl::error FLW 503 "$stage: $other differs from $name in size or pins"
    }
    return $master
}

# clock cells above a pin, nearest first
# The caller must source flow/clock_helpers.tcl, which gives is_clock_gate.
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

# A round of swaps that failed its check is undone and tried one cell at a
# time. A cell goes back to its old master when the check (an expression,
# evaluated in the caller's scope) fails again. Returns the cells kept.
proc retry_one_by_one {chosen fails} {
    dict for {name entry} $chosen {
        lassign $entry inst old new
        $inst swapMaster $old
    }
    dict for {name entry} $chosen {
        lassign $entry inst old new
        $inst swapMaster $new
        if {[uplevel 1 [list expr $fails]]} {
            $inst swapMaster $old
            dict unset chosen $name
        }
    }
    return $chosen
}

# legalize around the kept cells
# The kept cells are locked, so that only new and resized cells move.
proc place_changed_cells {kept} {
    foreach inst $kept {
        $inst setPlacementStatus LOCKED
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
}

# opcodes and data of a wire, without the segment properties, to compare a
# wire with its copy
proc wire_codes {wire} {
    set codes {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        set opcode [expr {[$wire getOpcode $index] & 0x1f}]
        if {$opcode != 12} {
            lappend codes $opcode [$wire getData $index]
        }
    }
    return $codes
}

# shapes of a wire
# Segments come from odb's own path iterator. Vias and the router's patches
# are read from the wire's opcodes, because the iterator leaves out the
# patches. A segment or patch is {layer x1 y1 x2 y2}, a via {via x y}.
proc wire_shapes {net} {
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    set shapes {}

    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape

    set layer NULL
    set x 0
    set y 0
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        set opcode [$wire getOpcode $index]
        set data [$wire getData $index]
        switch [expr {$opcode & 0x1f}] {
            0 {
                set layer [odb::dbTechLayer_getTechLayer $tech $data]
            }
            4 {
                set x $data
            }
            5 {
                set y $data
            }
            8 {
                set via [odb::dbTechVia_getTechVia $tech $data]
                lappend shapes [list $via $x $y]
                set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            14 {
                set x1 [expr {$x + $data}]
                set y1 [expr {$y + [$wire getData [expr {$index + 1}]]}]
                set x2 [expr {$x + [$wire getData [expr {$index + 2}]]}]
                set y2 [expr {$y + [$wire getData [expr {$index + 3}]]}]
                lappend shapes [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                                    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                incr index 3
            }
            3 - 11 - 12 {}
            16 {
                if {$data != 0} {
                    utl::error FLW 404 "net [$net getName] has a coloured via, which the ECO route does not hold"
                }
            }
            default {
                utl::error FLW 405 "net [$net getName] has wire opcode [expr {$opcode & 0x1f}], which the ECO route does not hold"
            }
        }
    }
    return $shapes
}
