# Router's check of the merged ECO route on lugano_mig

source flow/setup.tcl
read_db $build_dir/6_3_route.odb
set block [ord::get_db_block]

set round $::env(ECO_ROUTE_ROUND)
set last_round $::env(ECO_ROUTE_ROUNDS)
set handle [open $build_dir/6_3_route_nets.txt]
set route_nets [split [string trim [read $handle]] \n]
close $handle

# In R22 the router left corner spacing violations between its new wires
# and held special shapes, which it did not report, so the merged database,
# where every wire is regular again, is checked once more. The checker does not
# need the guides, which it would otherwise read for every net.
foreach net [$block getNets] {
    $net clearGuides
}
set start [clock seconds]
set report $build_dir/6_3_route_check_$round.rpt
file delete $report
drt::check_drc -output_file $report
set minutes [expr {([clock seconds] - $start) / 60.0}]

if {![file exists $report]} {
    utl::error FLW 421 "the router's check wrote no report"
}
# Net names keep the report's backslashes, as in flow/eco_route_nets.tcl.
set violations 0
set named {}
set handle [open $report]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni $route_nets && $name ni $named} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend named $name
                }
            }
        }
    }
}
close $handle
puts [format "eco route: check of round %d, %d violations, %.1f min" $round $violations $minutes]

if {$violations} {
    if {![llength $named]} {
        utl::error FLW 422 "the check of round $round found violations that name no held net"
    }
    if {$round >= $last_round} {
        utl::error FLW 423 "the check found violations after $round rounds of the ECO route"
    }
    puts "eco route: held nets named for the next round: [join $named { }]"
    set handle [open $build_dir/6_3_route_named.txt a]
    foreach name $named {
        puts $handle $name
    }
    close $handle
    exit 3
}
