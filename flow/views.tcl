# Hand-off views of lugano_mig from the final database

set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : ""}]
if {$step ni {def netlist spef liberty}} {
    error "views: set VIEWS_STEP to def, netlist, spef or liberty"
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
set views $build_dir/views
file mkdir $views

proc check_output {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
    puts "views: wrote $path"
}

# DEF for the stream-out
if {$step eq "def"} {
    write_def $build_dir/$stage.def
    check_output $build_dir/$stage.def
}

# abstract and netlists
if {$step eq "netlist"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    check_output $views/$design.lef

    write_verilog -include_pwr_gnd $views/${design}_physical.v
    check_output $views/${design}_physical.v

    # Fill, tap and decap cells have no Liberty view, so write_verilog
    # -remove_cells can't name them. They are deleted from this session's
    # copy of the database, which is never saved.
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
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
# so the ss and ff files carry the same extracted parasitics.
if {$step eq "spef"} {
    set rules $platform_dir/rcx_patterns.rules
    if {![file exists $rules]} {
        error "views: $rules not found"
    }
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        error "views: no net of $build_dir/$stage.odb is routed, so there is nothing to extract"
    }

    define_process_corner -ext_model_index 0 rc
    extract_parasitics -ext_model_file $rules
    foreach corner {ss ff} {
        write_spef $views/${design}_$corner.spef
        check_output $views/${design}_$corner.spef
    }
}

# Liberty timing view
# The tree builder marks its nets as clock nets. A placed database has none,
# and its clocks stay ideal.
if {$step eq "liberty"} {
    set tree_built 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            set tree_built 1
            break
        }
    }

    # write_timing_model adds the delay of a clock port's driving cell to
    # every arc, and OpenSTA can't remove a driving cell once it is set. The
    # constraints are therefore read with all_inputs leaving out the clock
    # ports, as all_inputs -no_clocks does.
    rename all_inputs all_inputs_with_clocks
    proc all_inputs {args} {
        all_inputs_with_clocks -no_clocks {*}$args
    }
    set ::clock_tree_built $tree_built
    read_sdc constraints/func.sdc
    rename all_inputs {}
    rename all_inputs_with_clocks all_inputs
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }

    read_spef $views/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design \
        $views/${design}_$corner.lib
    check_output $views/${design}_$corner.lib
}
