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
