# Detailed route of the ECO's nets on lugano_mig, around the held wires

source flow/setup.tcl
foreach lef $lefs {
    read_lef $lef
}
read_def $build_dir/6_3_route_held.def
read_guides $build_dir/6_3_route.guide
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
source flow/eco_helpers.tcl

set round $::env(ECO_ROUTE_ROUND)
set last_round $::env(ECO_ROUTE_ROUNDS)
set handle [open $build_dir/6_3_route_nets.txt]
set route_nets [split [string trim [read $handle]] \n]
close $handle
foreach name $route_nets {
    set routed($name) 1
}

if {![llength $route_nets]} {
    set handle [open $build_dir/6_3_route_wires.tcl w]
    puts $handle "# No net changed in the ECO, written by flow/eco_route_nets.tcl"
    close $handle
    exit 0
}

# held nets
# Their non-default rules are dropped in this session only. The router
# cannot reroute a net without guides, and with its rule it reported the
# net's own pin vias against the wider spacing and ran all sixteen passes.
# Their shapes are kept to see whether the router changed them. The wires
# are compared by shape because the router writes them back without the
# rule.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [info exists routed([$net getName])]} {
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        set had_rule([$net getName]) 1
    }
    if {[$net getWire] ne "NULL"} {
        set held_wire([$net getName]) [lsort [wire_shapes $net]]
    }
}

# route
# Sixteen passes are enough for these nets. In R22 and R23 whatever was left
# after the sixth pass stayed to the last, against a held wire, and such a
# violation goes to the next round with that wire's net.
set start [clock seconds]
set drc_file $build_dir/6_3_route_drc_$round.rpt
file delete $drc_file
# The router stops at a pin without an access point (DRT-1231), on a held
# net as well. Its messages are kept in a string, since the log file was not
# yet written out when the error came back (R24), and the pin's net is routed
# in the next round.
set access_pins {}
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter 16 -verbose 1} message]
set route_output [utl::teeStringEnd]
if {$failed} {
    foreach line [split $route_output \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            # The name keeps the report's backslashes, as findITerm wants it.
            lappend access_pins $pin
        }
    }
    if {![llength $access_pins]} {
        error $message
    }
}
set minutes [expr {([clock seconds] - $start) / 60.0}]

# A held net can still get a patch from the router, which clears a marker
# against a routed net. Such a wire is taken from the route like a routed
# net's: in R24 the merge kept one as it was, and the sign-off command found
# the corner spacing that the patch had cleared. A held net with a
# non-default rule lost the rule in this session, so its wire is kept as it
# was, and the check after the merge judges the result.
set taken_held {}
set kept_held {}
foreach name [lsort [array names held_wire]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && [lsort [wire_shapes $net]] eq $held_wire($name)} {
        continue
    }
    if {[$net getWire] eq "NULL" || [info exists had_rule($name)]} {
        lappend kept_held $name
    } else {
        lappend taken_held $name
        lappend route_nets $name
        set routed($name) 1
    }
}
if {[llength $taken_held]} {
    puts "eco route: held wires changed in the route and taken from it: [join $taken_held { }]"
    set handle [open $build_dir/6_3_route_nets.txt w]
    foreach name [lsort $route_nets] {
        puts $handle $name
    }
    close $handle
}
if {[llength $kept_held]} {
    puts "eco route: held wires changed in the route and kept as they were: [join $kept_held { }]"
}

# nets that the router names
# Only markers on a routed net count, as in the check after the merge. The
# report escapes brackets in net names, so the sources are split at spaces
# rather than read as a Tcl list, which would drop the backslashes.
set violations 0
set between_held 0
set named {}
set marker_boxes {}
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set text [read $handle]
    close $handle
    foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text] {
        regexp {srcs:([^\n]*)} $marker -> sources
        set nets {}
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            }
        }
        set on_routed 0
        foreach name $nets {
            if {[info exists routed($name)]} {
                set on_routed 1
            }
        }
        if {!$on_routed} {
            incr between_held
            continue
        }
        incr violations
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> x1 y1 x2 y2]} {
            lappend marker_boxes [list $x1 $y1 $x2 $y2]
        }
        foreach name $nets {
            set net [$block findNet $name]
            if {![info exists routed($name)] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $name ni $named} {
                lappend named $name
            }
        }
    }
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
        if {[info exists routed([$net getName])] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set near 0
        foreach shape [wire_shapes $net] {
            if {[llength $shape] == 3} {
                lassign $shape via x1 y1
                set x2 $x1
                set y2 $y1
            } else {
                lassign $shape layer x1 y1 x2 y2
            }
            foreach window $windows {
                lassign $window left bottom right top
                if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
                    set near 1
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
    if {![info exists routed($name)] && $name ni $named} {
        lappend named $name
    }
}
puts [format "eco route: round %d, %d nets, %d violations, %d between held nets, %d pins without access, %.1f min" \
    $round [llength $route_nets] $violations $between_held [llength $access_pins] $minutes]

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
