# Hand-off views of lugano_mig from the final database

set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : ""}]
if {$step ni {def netlist spef liberty sdc}} {
    error "views: set VIEWS_STEP to def, netlist, spef, liberty or sdc"
}

proc check_output {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
    puts "views: wrote $path"
}

# constraints by mode
# Sourced files keep their relative paths, so the copy reads from the views
# folder as from the project root. Files outside the project (sdc.tcl) are
# named, not copied.
if {$step eq "sdc"} {
    set design lugano_mig
    set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
    set target $build_dir/views/sdc
    file delete -force $target
    file mkdir $target/constraints

    set pending {constraints/func.sdc constraints/shift.sdc}
    set copied {}
    while {[llength $pending]} {
        set pending [lassign $pending path]
        if {$path in $copied} {
            continue
        }
        if {![file exists $path]} {
            error "views: $path is sourced but does not exist"
        }
        file copy $path $target/$path
        check_output $target/$path
        lappend copied $path

        set handle [open $path]
        set text [read $handle]
        close $handle
        foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
            if {[string match constraints/* $sourced]} {
                lappend pending $sourced
            } elseif {![file exists $sourced]} {
                error "views: $path sources $sourced, which does not exist"
            } else {
                puts "views: $path also sources $sourced, from outside the project"
            }
        }
    }
    exit
}

# Every Liberty view is written in a session of its own with only its corner
# loaded. With several corners loaded, write_timing_model gives the fast view
# the clock-to-output delays of the slow corner, which would hide hold misses.
if {$step eq "liberty"} {
    if {![info exists ::env(VIEWS_CORNER)]} {
        error "views: set VIEWS_CORNER to the corner of the Liberty view"
    }
    set corner $::env(VIEWS_CORNER)
    set corners [list $corner]
} else {
    set corners ss
}
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "6_final"}]
source flow/setup.tcl
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set views $build_dir/views
file mkdir $views

# DEF for the stream-out
if {$step eq "def"} {
    write_def $build_dir/$stage.def
    check_output $build_dir/$stage.def
}

# abstract and netlists
if {$step eq "netlist"} {
    # Obstructions on the supply layers are dropped from the abstract,
    # because they would keep the chip grid from the straps (the supply pins).
    set supply_layers {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply_layers} {
                    lappend supply_layers $layer
                }
            }
        }
    }
    if {![llength $supply_layers]} {
        error "views: $stage has no supply pins"
    }

    set full_lef $views/$design.full.lef
    write_abstract_lef -bloat_occupied_layers $full_lef
    set handle [open $full_lef]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    file delete $full_lef

    set kept {}
    set in_obstructions 0
    set layer ""
    set dropped {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
            set in_obstructions 0
            set layer ""
        } elseif {$in_obstructions} {
            regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
            if {$layer in $supply_layers} {
                if {$layer ni $dropped} {
                    lappend dropped $layer
                }
                continue
            }
        }
        lappend kept $line
    }
    set handle [open $views/$design.lef w]
    puts $handle [join $kept \n]
    close $handle
    puts "views: obstructions on [join $dropped {, }] left out, where the supply pins are"
    check_output $views/$design.lef

    write_verilog -include_pwr_gnd $views/${design}_physical.v
    check_output $views/${design}_physical.v

    # Fill, tap and decap cells have no Liberty view, so write_verilog
    # -remove_cells can't name them. They are deleted from this session's
    # copy of the database, which is never saved.
    set physical 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
            odb::dbInst_destroy $inst
            incr physical
        }
    }
    puts "views: $physical fill, tap and decap cells left out of $design.v"
    write_verilog $views/$design.v
    check_output $views/$design.v
}

# parasitics
# The rules hold a single RC model (DensityModel 0) and no max or min set,
# so the files of every corner carry the same extracted parasitics.
if {$step eq "spef"} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }

    # A database before detailed routing (FINAL=5_1_grt) gets the global
    # route's estimates instead, so that the views can be tried out on it.
    # Those files are no hand-off views, and the log says so.
    if {$routed == 0} {
        set guided 0
        foreach net [$block getNets] {
            if {[llength [$net getGuides]]} {
                incr guided
            }
        }
        if {$guided == 0} {
            error "views: $build_dir/$stage.odb has neither a detailed nor a global route"
        }
        puts "views: $stage has no detailed route, so its parasitics are ESTIMATED from the global route of $guided nets"
        read_sdc constraints/func.sdc
        set_flow_rc
        set estimate $views/${design}_ss.estimate.spef
        estimate_parasitics -global_routing -spef_file $estimate
        check_output $estimate
        set input [open $estimate]
        set output [open $views/${design}_ss.spef w]
        puts $output "// Parasitics of $stage estimated from the global route, not extracted"
        fcopy $input $output
        close $input
        close $output
        file delete $estimate
        check_output $views/${design}_ss.spef
    } else {
        set rules $platform_dir/rcx_patterns.rules
        if {![file exists $rules]} {
            error "views: $rules not found"
        }
        define_process_corner -ext_model_index 0 rc
        extract_parasitics -ext_model_file $rules
        write_spef $views/${design}_ss.spef
        check_output $views/${design}_ss.spef
    }
    foreach corner {tt ff} {
        file copy -force $views/${design}_ss.spef $views/${design}_$corner.spef
        check_output $views/${design}_$corner.spef
    }
}

# Liberty timing view
if {$step eq "liberty"} {
    set tree_built 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            set tree_built 1
            break
        }
    }
    read_spef $views/${design}_$corner.spef

    # The constraints are read without set_driving_cell, because
    # write_timing_model adds the clock port driver's delay to every arc and
    # OpenSTA can't remove a driving cell once set. Port delays, loads and
    # maximum delays are noted for the check below.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    proc note_constraint {call operation} {
        set words [lrange $call 1 end]
        set command [lindex $call 0]
        set sides {}
        set clock ""
        set reference ""
        set from {}
        for {set i 0} {$i < [llength $words] - 1} {incr i} {
            switch -- [lindex $words $i] {
                -max {lappend sides max}
                -min {lappend sides min}
                -clock {set clock [get_name [get_clocks [lindex $words [incr i]]]]}
                -reference_pin {set reference [lindex $words [incr i]]}
                -from {set from [lindex $words [incr i]]}
                -to - -through {incr i}
            }
        }
        if {$command eq "set_load"} {
            foreach port [get_ports -quiet [lindex $words end]] {
                dict set ::port_loads [get_name $port] [lindex $words end-1]
            }
            return
        }
        if {$command eq "set_max_delay"} {
            foreach object $from {
                if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} {
                    dict set ::bounded_ports [get_name $object] 1
                }
            }
            return
        }
        if {![llength $sides]} {
            set sides {max min}
        }
        set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
        set delay [lindex $words end-1]
        foreach port [get_ports [lindex $words end]] {
            set name [get_name $port]
            dict set ::port_delays $name direction $direction
            dict set ::port_delays $name clock $clock
            dict set ::port_delays $name reference $reference
            foreach side $sides {
                dict set ::port_delays $name $side $delay
            }
        }
    }
    set port_delays {}
    set port_loads {}
    set bounded_ports {}
    foreach command {set_input_delay set_output_delay set_max_delay set_load} {
        trace add execution $command enter note_constraint
    }
    set ::clock_tree_built $tree_built
    read_sdc constraints/func.sdc
    foreach command {set_input_delay set_output_delay set_max_delay set_load} {
        trace remove execution $command enter note_constraint
    }
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }

    set liberty $views/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
    check_output $liberty

    # port arcs against the budgets
    # Derates and clock uncertainty are taken out of this session, because the
    # model carries neither. Each arc with its budget and reference clock
    # arrival must then give the port's slack. The resets (bounded by a
    # maximum delay) are left out, and output hold is not covered, because
    # the model has no minimum clock-to-output delay.
    unset_timing_derate
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    report_worst_slack -max -digits 1
    set tolerance 3.0

    proc read_arcs {path} {
        set arcs {}
        set handle [open $path]
        set pin ""
        set kind ""
        set table ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                set kind ""
            } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> kind]} {
            } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)} $line -> table]} {
            } elseif {[regexp {^\s*(rise_transition|fall_transition)} $line]} {
                set table ""
            } elseif {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> values]} {
                dict set arcs $pin $kind $table index [split [string map {" " ""} $values] ,]
            } elseif {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
                dict set arcs $pin $kind $table values [split [string map {" " ""} $values] ,]
                set table ""
            }
        }
        close $handle
        return $arcs
    }

    proc at_load {table load} {
        set values [dict get $table values]
        if {![dict exists $table index]} {
            return [lindex $values 0]
        }
        set index [dict get $table index]
        set i 0
        while {$i < [llength $index] - 2 && [lindex $index $i+1] < $load} {
            incr i
        }
        set x0 [lindex $index $i]
        set x1 [lindex $index $i+1]
        set y0 [lindex $values $i]
        set y1 [lindex $values $i+1]
        return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }

    proc worst_arc {arcs pin kind tables load} {
        set worst ""
        foreach table $tables {
            if {[dict exists $arcs $pin $kind $table]} {
                set value [at_load [dict get $arcs $pin $kind $table] $load]
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
        }
        return $worst
    }

    proc timed {value} {
        return [expr {[string is double -strict $value] && abs($value) < 1e6}]
    }

    proc reference_arrival {reference side} {
        if {$reference eq ""} {
            return 0.0
        }
        set value [get_property $reference arrival_${side}_rise]
        if {![timed $value]} {
            error "views: no clock arrival at the reference pin [get_full_name $reference]"
        }
        return $value
    }

    # output arcs to the port timing
    # write_timing_model builds an output table from the driver cell alone,
    # without the port net's wire or other loads, so the tables come out
    # early. Each is moved to this session's arrival at the SDC's load.
    set arcs [read_arcs $liberty]
    set offsets {}
    dict for {port delay} $port_delays {
        if {[dict get $delay direction] ne "output" || ![dict exists $arcs $port rising_edge]} {
            continue
        }
        if {![dict exists $port_loads $port]} {
            error "views: the constraints set no load on the output $port"
        }
        set load [dict get $port_loads $port]
        foreach {table edge} {cell_rise rise cell_fall fall} {
            set arrival [get_property [sta::get_port_pin [get_ports $port]] arrival_max_$edge]
            if {[timed $arrival] && [dict exists $arcs $port rising_edge $table]} {
                dict set offsets $port $table \
                    [expr {$arrival - [at_load [dict get $arcs $port rising_edge $table] $load]}]
            }
        }
    }
    set handle [open $liberty]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set pin ""
    set kind ""
    set table ""
    set moved 0
    set largest_move 0.0
    set handle [open $liberty w]
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set kind ""
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> kind]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)} $line -> table]} {
        } elseif {$kind eq "rising_edge" && [dict exists $offsets $pin $table] &&
                  [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]} {
            set offset [dict get $offsets $pin $table]
            set values [lmap value [split [string map {" " ""} $values] ,] {format %.5f [expr {$value + $offset}]}]
            set line "$head[join $values ,]$tail"
            incr moved
            set largest_move [expr {max($largest_move, abs($offset))}]
        }
        puts $handle $line
    }
    close $handle
    puts [format "views: %d output tables moved to the port timing, by %.1f ps at most" $moved $largest_move]

    # comparison
    set arcs [read_arcs $liberty]
    set compared 0
    set differences {}
    set rows {}
    set largest 0.0
    dict for {port delay} $port_delays {
        if {![dict exists $delay max] || [dict exists $bounded_ports $port]} {
            continue
        }
        set period [get_property [get_clocks [dict get $delay clock]] period]
        set late [reference_arrival [dict get $delay reference] max]
        set early [reference_arrival [dict get $delay reference] min]
        set slack_max [get_property [get_ports $port] slack_max]
        set slack_min [get_property [get_ports $port] slack_min]
        set checks {}
        if {[dict get $delay direction] eq "input"} {
            set setup [worst_arc $arcs $port setup_rising {rise_constraint fall_constraint} 0]
            set hold [worst_arc $arcs $port hold_rising {rise_constraint fall_constraint} 0]
            if {$setup ne ""} {
                lappend checks setup [dict get $delay max] $setup \
                    [expr {$period - [dict get $delay max] - $late - $setup}] $slack_max
            }
            if {$hold ne "" && [dict exists $delay min]} {
                lappend checks hold [dict get $delay min] $hold \
                    [expr {$early + [dict get $delay min] - $hold}] $slack_min
            }
        } else {
            set output [worst_arc $arcs $port rising_edge {cell_rise cell_fall} [dict get $port_loads $port]]
            if {$output ne ""} {
                lappend checks clock_to_output [dict get $delay max] $output \
                    [expr {$period - [dict get $delay max] + $late - $output}] $slack_max
            }
        }
        foreach {check budget arc margin slack} $checks {
            if {![timed $slack]} {
                continue
            }
            incr compared
            set difference [expr {abs($margin - $slack)}]
            set largest [expr {max($largest, $difference)}]
            if {$difference > $tolerance} {
                lappend differences [list $difference [format "%s %s margin %.1f, port slack %.1f" $port $check $margin $slack]]
            }
            dict set rows $port $check [list [dict get $delay clock] $budget $arc $margin $slack]
        }
    }
    if {$compared == 0} {
        error "views: no port arc of $liberty could be set against a budget"
    }

    puts ""
    puts "port arcs of ${design}_$corner.lib against the budgets, without derates and uncertainty"
    puts [format "%-18s %-15s %-8s %9s %8s %9s %9s" port arc clock "budget ps" "arc ps" "margin ps" "slack ps"]
    foreach port {m2s_valid m2s_data[0] m2s_ready s2m_ready s2m_valid s2m_data[0]
                  near_req_ready near_rsp_data[0] near_req_valid near_req_data[0]
                  far_req_ready far_rsp_data[0] far_req_valid far_req_data[0]} {
        if {![dict exists $rows $port]} {
            puts [format "%-18s no arc" $port]
            continue
        }
        dict for {check row} [dict get $rows $port] {
            lassign $row clock budget arc margin slack
            puts [format "%-18s %-15s %-8s %9s %8.1f %9.1f %9.1f" $port $check $clock $budget $arc $margin $slack]
        }
    }
    puts [format "views: %d port arcs set against their budgets, largest difference from the port slack %.1f ps (at most %.1f)" \
              $compared $largest $tolerance]
    if {[llength $differences]} {
        puts "views: [llength $differences] port arcs disagree with the port timing, such as"
        foreach difference [lrange [lsort -real -decreasing -index 0 $differences] 0 9] {
            puts [lindex $difference 1]
        }
        file rename -force $liberty $liberty.rejected
        error "views: the arcs of $liberty disagree with the budgets, so it is kept as $liberty.rejected"
    }
}
