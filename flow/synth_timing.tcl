# Timing of the synthesized netlist at the slow corner, ideal clocks, no wires
set corners {ss}
source flow/setup.tcl

foreach lef $lefs {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc constraints/func.sdc

# Electrical repair without wires, because units were mapped one at a time
# and a net leaving a unit has no buffering for its loads in the next one.
# The report then shows logic depth, and the repaired netlist is not saved.
set_dont_use $dont_use
repair_design

set report $build_dir/synth_timing.rpt
file delete $report

proc report_line {text} {
    set handle [open $::report a]
    puts $handle $text
    close $handle
}

# checks
report_line "== constraint check"
check_setup -verbose >> $report

# summary
report_line "== summary (ss, func)"
report_wns >> $report
report_tns >> $report

# Worst register pairs
# Paths are grouped by start and end register with the bit index taken out,
# so one wide register pair is one line. Inferred clock gates of a unit count
# as one endpoint.
set path_ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
set pairs {}
foreach path_end $path_ends {
    set start [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path_end startpoint]] {[*]}]
    set end [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path_end endpoint]] {[*]}]
    set end [regsub {\.g[0-9]+/} $end {.g*/}]
    set slack [get_property $path_end slack]
    set depth [expr {[llength [get_property $path_end points]] / 2}]
    set key [list $start $end]
    if {![dict exists $pairs $key]} {
        dict set pairs $key [list $slack $depth 1]
    } else {
        dict set pairs $key [lreplace [dict get $pairs $key] 2 2 [expr {[lindex [dict get $pairs $key] 2] + 1}]]
    }
}
report_line "== worst register pairs (slack ps, cells on worst path, endpoints)"
set rank 0
foreach {key value} [lsort -stride 2 -index {1 0} -real $pairs] {
    lassign $key start end
    lassign $value slack depth count
    report_line [format "%9.1f %4d %5d  %s -> %s" $slack $depth $count $start $end]
    if {[incr rank] == 40} {
        break
    }
}

# worst paths in full
report_line "== worst paths"
report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint -fields {fanout cap slew} -digits 1 >> $report
puts "synthesis timing: $report"
