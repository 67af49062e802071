# Detailed route of the ECO's nets on lugano_mig, around the held wires

source flow/setup.tcl
foreach lef $lefs {
    read_lef $lef
}
read_def $build_dir/6_3_route_held.def
read_guides $build_dir/6_3_route.guide
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set round $::env(ECO_ROUTE_ROUND)
set last_round $::env(ECO_ROUTE_ROUNDS)
set handle [open $build_dir/6_3_route_nets.txt]
set route_nets [split [string trim [read $handle]] \n]
close $handle

if {![llength $route_nets]} {
    set handle [open $build_dir/6_3_route_wires.tcl w]
    puts $handle "# No net changed in the ECO, written by flow/eco_route_nets.tcl"
    close $handle
    exit 0
}

# route
# Sixteen passes are enough for these nets. In R22 and R23 whatever was left
# after the sixth pass stayed to the last, against a held wire, and such a
# violation goes to the next round with that wire's net.
set start [clock seconds]
set drc_file $build_dir/6_3_route_drc_$round.rpt
file delete $drc_file
set access_pins {}
if {[catch {detailed_route -output_drc $drc_file -droute_end_iter 16 -verbose 1} message]} {
    set log [open $::env(ECO_ROUTE_LOG)]
    foreach line [split [read $log] \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend access_pins [string map {\\ {}} $pin]
        }
    }
    close $log
    if {![llength $access_pins]} {
        error $message
    }
}
set minutes [expr {([clock seconds] - $start) / 60.0}]

# nets that the router names
# The report escapes brackets in net names, so the sources are split at
# spaces rather than read as a Tcl list, which would drop the backslashes.
set violations 0
set named {}
set marker_boxes {}
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend marker_boxes [list $x1 $y1 $x2 $y2]
        }
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $name ni $named} {
                        lappend named $name
                    }
                }
            }
        }
    }
    close $handle
}

# held wires beside markers between routed nets
# Where the markers name no held net, the held nets with shapes within half
# a micron of a marker are named instead, since a held wire next to it can
# keep the router from clearing it.
if {$violations && ![llength $named]} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set windows {}
    foreach box $marker_boxes {
        lassign $box x1 y1 x2 y2
        lappend windows [list [expr {round(($x1 - 0.5) * $dbu)}] [expr {round(($y1 - 0.5) * $dbu)}] \
                             [expr {round(($x2 + 0.5) * $dbu)}] [expr {round(($y2 + 0.5) * $dbu)}]]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set near 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                foreach window $windows {
                    lassign $window left bottom right top
                    if {[$sbox xMin] < $right && [$sbox xMax] > $left && [$sbox yMin] < $top && [$sbox yMax] > $bottom} {
                        set near 1
                        break
                    }
                }
                if {$near} {
                    break
                }
            }
            if {$near} {
                break
            }
        }
        if {$near} {
            lappend named [$net getName]
        }
    }
}

foreach pin $access_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 406 "pin $pin without an access point is on no net"
    }
    set name [[$iterm getNet] getName]
    if {[[$iterm getNet] isSpecial] && $name ni $named} {
        lappend named $name
    }
}
puts [format "eco route: round %d, %d nets, %d violations, %d pins without access, %.1f min" $round \
    [llength $route_nets] $violations [llength $access_pins] $minutes]

if {$violations || [llength $access_pins]} {
    if {![llength $named]} {
        utl::error FLW 407 "round $round of the ECO route left violations that name no held net"
    }
    if {$round >= $last_round} {
        utl::error FLW 408 "the ECO route left violations after $round rounds"
    }
    puts "eco route: held nets named for the next round: [join $named { }]"
    set handle [open $build_dir/6_3_route_named.txt a]
    foreach name $named {
        puts $handle $name
    }
    close $handle
    exit 3
}

# wires of the routed nets
# They go over as the wire's opcodes and data.
set handle [open $build_dir/6_3_route_wires.tcl w]
puts $handle "# Wires of the ECO route's nets, written by flow/eco_route_nets.tcl"
foreach name $route_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set codes {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    puts $handle [list dict set routed_wire $name $codes]
}
close $handle
