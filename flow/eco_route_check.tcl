# Router's check of the merged ECO route on lugano_mig

source flow/setup.tcl
read_db $build_dir/6_3_route.odb
set block [ord::get_db_block]

set round $::env(ECO_ROUTE_ROUND)
set last_round $::env(ECO_ROUTE_ROUNDS)
set handle [open $build_dir/6_3_route_nets.txt]
set route_nets [split [string trim [read $handle]] \n]
close $handle

# The router's own count can miss a marker against a held wire, so the
# merged database is checked once more. The checker does
# not need the guides, which it would otherwise read for every net. Over the
# whole die it held 47 GB within two minutes (R23), so it runs in windows of
# 40 um, each in about 25 s and 9 GB.
# The checker cuts wires at the edge of its box, and a cut wire reads as a
# line end there, so each window is checked with a margin of 2 um all round
# and only markers whose centre lies inside the window itself count.
foreach net [$block getNets] {
    $net clearGuides
}
set start [clock seconds]
set die [$block getDieArea]
set step 40000
set margin 2000
set windows {}
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
        set window [list $x $y [expr {min($x + $step, [$die xMax])}] [expr {min($y + $step, [$die yMax])}]]
        set report $build_dir/6_3_route_check_${round}_[llength $windows].rpt
        file delete $report
        lassign $window left bottom right top
        drt::check_drc -box [list [expr {max($left - $margin, [$die xMin])}] [expr {max($bottom - $margin, [$die yMin])}] \
                                 [expr {min($right + $margin, [$die xMax])}] [expr {min($top + $margin, [$die yMax])}]] \
            -output_file $report
        if {![file exists $report]} {
            utl::error FLW 421 "the router's check wrote no report for the window at ($x, $y)"
        }
        lappend windows [list $report $window]
    }
}
set minutes [expr {([clock seconds] - $start) / 60.0}]

# Only markers on a routed net count. The full route leaves markers between
# untouched nets, and those are reported but not judged here.
# Net names keep the report's backslashes, as in flow/eco_route_nets.tcl.
set dbu [$block getDbUnitsPerMicron]
set violations 0
set untouched 0
set named {}
set counted {}
foreach entry $windows {
    lassign $entry report window
    lassign $window left bottom right top
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text]
    if {[llength $markers] != [regexp -all {violation type:} $text]} {
        utl::error FLW 425 "cannot read every marker in $report"
    }
    foreach marker $markers {
        if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $marker \
                  -> x1 y1 x2 y2]} {
            utl::error FLW 424 "cannot read the box of a marker in $report"
        }
        set centre_x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
        set centre_y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
        if {$centre_x < $left || $centre_x >= $right || $centre_y < $bottom || $centre_y >= $top} {
            continue
        }
        regexp {srcs:([^\n]*)} $marker -> sources
        set nets {}
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            }
        }
        set routed 0
        foreach name $nets {
            if {$name in $route_nets} {
                set routed 1
            }
        }
        if {!$routed} {
            incr untouched
            continue
        }
        incr violations
        lappend counted $marker
        foreach name $nets {
            if {$name ni $route_nets && $name ni $named} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend named $name
                }
            }
        }
    }
}
puts [format "eco route: check of round %d, %d windows, %d violations on routed nets, %d between untouched nets, %.1f min" \
    $round [llength $windows] $violations $untouched $minutes]

# Another round helps only where a marker names a held net, which it then
# routes. After the last round, or with markers that name no held net, the
# markers are listed in 6_3_route_markers.rpt with a warning and the stage
# goes on, so that the sign-off command's DRC judges the database. In R24 the
# check found 37 markers on routed nets after round 2, where the router's own
# check in its session had found none. Most named only the routed net itself
# (end-of-line keep-out and metal spacing between its own shapes).
set listed $build_dir/6_3_route_markers.rpt
file delete $listed
if {$violations} {
    if {[llength $named] && $round < $last_round} {
        puts "eco route: held nets named for the next round: [join $named { }]"
        set handle [open $build_dir/6_3_route_named.txt a]
        foreach name $named {
            puts $handle $name
        }
        close $handle
        exit 3
    }
    set handle [open $listed w]
    puts $handle "# Markers on routed nets left by round $round of the ECO route, written by flow/eco_route_check.tcl"
    foreach marker $counted {
        puts $handle $marker
    }
    close $handle
    set reason [expr {[llength $named] ? "after the last round" : "that name no held net"}]
    utl::warn FLW 426 "$violations markers on routed nets are left $reason and listed in $listed"
}
