# Idle-to-full standard-cell power ratio of lugano_mig from the workload run

# The specification's targets stand at SS, 0.63 V, 100 C, where leakage is a
# larger share of the idle power than at TT.
set corners ss
source flow/setup.tcl
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "$build_dir/6_final.odb"}]
set work_dir [expr {[info exists ::env(POWER_WORK)] ? $::env(POWER_WORK) : "$build_dir/idle_power"}]
set report_file $work_dir/idle_power.rpt

# the specification's limit, and our floors for dump coverage and full load (percent)
set ratio_limit 15.0
set coverage_floor 90.0
set load_floor 95.0

file delete -force $report_file
set report_lines {}

proc give_up {args} {
    set lines [lmap reason $args {string cat "idle power: FAIL, " $reason}]
    puts [join $lines \n]
    set handle [open $::report_file w]
    puts $handle [join [concat $::report_lines $lines] \n]
    close $handle
    exit 1
}

proc figure {name value} {
    set line "FIGURE $name $value"
    puts $line
    lappend ::report_lines $line
}

proc read_lines {path} {
    if {![file exists $path]} {
        give_up "no file $path"
    }
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

# Windows
# The run without a dump gives the idle window and passes the bench. Each
# dump run reports the window it traced and the M2S accepts in it.
set workload_log $work_dir/workload.log
set bench_passed 0
foreach line [read_lines $workload_log] {
    if {[regexp {^FIGURE (idle_start_ns|idle_end_ns) (\d+)$} $line -> name value]} {
        set bench($name) $value
    } elseif {$line eq "BENCH PASS"} {
        set bench_passed 1
    }
}
if {!$bench_passed} {
    give_up "the workload run in $workload_log did not pass"
}
foreach name {idle_start_ns idle_end_ns} {
    if {![info exists bench($name)]} {
        give_up "no FIGURE $name in $workload_log"
    }
}

foreach window {idle full} {
    set found 0
    foreach line [read_lines $work_dir/$window.log] {
        if {[regexp {^POWER window (\w+) start_ns (\d+) end_ns (\d+) start_cycle (\d+) end_cycle (\d+) cycles (\d+) accepts (\d+)$} \
                 $line -> name start($window) end($window) first($window) last($window) cycles($window) accepts($window)] &&
                $name eq $window} {
            set found 1
        }
    }
    if {!$found} {
        give_up "the $window dump run did not finish its window ($work_dir/$window.log)"
    }
    if {![file exists $work_dir/$window.vcd]} {
        give_up "no activity file $work_dir/$window.vcd"
    }
}
if {$start(idle) != $bench(idle_start_ns) || $end(idle) != $bench(idle_end_ns)} {
    give_up "idle dump $start(idle) to $end(idle) ns is not the bench window $bench(idle_start_ns) to $bench(idle_end_ns) ns"
}
if {$end(full) - $start(full) != $end(idle) - $start(idle)} {
    give_up "the full-load and idle windows differ in length"
}
if {$accepts(idle) != 0} {
    give_up "$accepts(idle) M2S accepts in the idle window"
}
set full_load [expr {100.0 * $accepts(full) / max($cycles(full), 1)}]
if {$full_load < $load_floor} {
    give_up [format "the full-load window accepts on %.1f%% of cycles, below %.0f%%" $full_load $load_floor]
}
set windows [list \
    "idle window: core cycles $first(idle) to $last(idle) ($start(idle) to $end(idle) ns), after the mixed traffic\
     has drained, with no M2S message and every region gated" \
    "full-load window: core cycles $first(full) to $last(full) ($start(full) to $end(full) ns), from the 64th cycle\
     of the hit burst (1,024 hits on arrived lines of four migrated pages, reads and writes alternating),\
     $accepts(full) M2S accepts in $cycles(full) cycles"]
puts [join $windows \n]

# Design at the slow corner
if {![file exists $database]} {
    give_up "no database $database"
}
read_db $database
read_sdc constraints/func.sdc
set_flow_rc

# Parasitics
source scripts/report_helpers.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    set parasitics [read_parasitics $::env(POWER_SPEF) "loaded nets of $database"]
} else {
    set parasitics [placement_parasitics]
}

# Regional gates
set gates [get_cells -quiet u_clock_control.u_*_gate.u_icg]
if {[llength $gates] != 4} {
    give_up "found [llength $gates] regional clock gates, expected 4"
}

# Clocks are propagated once a tree stands, that is when a regional gate
# drives buffers rather than registers.
set tree 0
foreach gate $gates {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]] -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match BUF* $master] || [string match INV* $master]} {
            set tree 1
        }
    }
}
if {$tree} {
    set_propagated_clock [all_clocks]
}

# Macros
set macro_cells {}
foreach macro $macros {
    lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $macro" *]
}
if {[llength $macro_cells] == 0} {
    give_up "no SRAM instance found"
}

# Power of each window
set failures {}
set scene [sta::find_scene ss]
foreach window {full idle} {
    read_vcd -scope lugano_mig_tb/dut $work_dir/$window.vcd

    with_output_to_variable annotation {report_activity_annotation}
    puts $annotation
    if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
        give_up "cannot read the activity annotation report"
    }
    set coverage [expr {100.0 * $annotated / max($annotated + $missing, 1)}]
    puts [format "%s window: %.1f%% of pins annotated from the dump" $window $coverage]
    if {$coverage < $coverage_floor} {
        give_up [format "the %s dump covers %.1f%% of pins, below %.0f%%" $window $coverage $coverage_floor]
    }

    # regional gate activity
    foreach gate $gates {
        set density [lindex [get_property [get_pins [get_full_name $gate]/GCLK] activity] 0]
        puts [format "%s window: %s/GCLK %.3g transitions/s" $window [get_full_name $gate] $density]
        if {$window eq "idle" && $density > 0} {
            lappend failures "regional gate [get_full_name $gate] is open in the idle window"
        }
    }

    report_power -scene $scene
    report_power -scene $scene -instances $macro_cells
    set design [sta::design_power $scene]
    set total [lindex $design 3]
    set macro_power 0.0
    foreach cell $macro_cells {
        set macro_power [expr {$macro_power + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    set cell_power($window) [expr {1e3 * ($total - $macro_power)}]
    puts [format "%s window: total %.3f mW, SRAMs %.3f mW, standard cells %.3f mW" \
              $window [expr {1e3 * $total}] [expr {1e3 * $macro_power}] $cell_power($window)]
}

# Result
if {$cell_power(full) <= 0.0} {
    give_up "no standard-cell power in the full-load window"
}
set ratio [expr {100.0 * $cell_power(idle) / $cell_power(full)}]
set setting [list \
    "power at the slow corner (SS cell libraries, 0.63 V, 100 C), clocks [expr {$tree ? {propagated} : {ideal}}]" \
    "parasitics $parasitics" \
    "The SRAMs have typical views only, so their power is an estimate. The ratio counts standard cells alone."]
puts [join $setting \n]
lappend report_lines {*}$windows {*}$setting
figure idle_power_mw [format %.3f $cell_power(idle)]
figure full_power_mw [format %.3f $cell_power(full)]
figure idle_power_ratio_pct [format %.2f $ratio]
figure idle_power_ratio_limit_pct [format %.0f $ratio_limit]
if {$ratio > $ratio_limit} {
    lappend failures [format "idle standard-cell power is %.2f%% of full load, above %.0f%%" $ratio $ratio_limit]
}
if {[llength $failures] > 0} {
    give_up {*}$failures
}
set line "idle power: PASS"
puts $line
set handle [open $report_file w]
puts $handle [join [concat $report_lines [list $line]] \n]
close $handle
