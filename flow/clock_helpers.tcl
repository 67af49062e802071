# Clock net helpers shared by the tree and the shift stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc pin_of {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# clock sinks behind a net
proc sinks_behind {net} {
    set sinks {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![is_clock_gate $inst])} {
            lappend sinks $iterm
        } elseif {![is_clock_gate $inst] || [[$iterm getMTerm] getName] eq "CLK"} {
            set output [clock_output $inst]
            if {$output ne "NULL"} {
                lappend sinks {*}[sinks_behind $output]
            }
        }
    }
    return $sinks
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# buffer in front of some loads
proc insert_stage {net iterms cell x y name} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [pin_of $iterm]
    }
    set buffer [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
        -location [list $x $y] -buffer_name $name -net_name $name]
    set buffer [$::block findInst [get_full_name $buffer]]

    # The tree builder skips a net whose driver came from the resizer, which
    # would leave the taps without leaf trees.
    $buffer setSourceType NETLIST
    return $buffer
}
