# Routing of the ECO's changes, fill and final database of lugano_mig
#
# The third session of the ECO. It compares the repaired design with the
# routed one that flow/eco.tcl noted, takes the wires off every net that
# changed, and routes again.

source flow/setup.tcl
read_db $build_dir/6_2_eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
source $build_dir/6_eco_reference.tcl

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

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets to reroute
# Every net whose pins changed, and every net on a new, resized or moved
# cell, loses its wires, so that the router connects the new pins.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![info exists net_before($name)] || $net_before($name) ne [net_pins $net]} {
        set changed_net($name) $net
    }
}
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists before($name)] || $before($name) ne $now} {
        lappend changed_insts $inst
        foreach net [signal_nets $inst] {
            set changed_net([$net getName]) $net
        }
    }
}
puts "eco: [llength $changed_insts] new or changed cells, [array size changed_net] nets on them"

# Neighbours of the changed cells
# A routed pin that a new cell now abuts can be left without an access point
# (DRT-1231), which stopped R17's ECO route in its third pass, on a cell the
# repair had not touched. The nets of every cell within 1 um of a changed
# cell in the same row are routed again as well.
set near 1000
foreach inst $changed_insts {
    set box [$inst getBBox]
    lappend row_boxes([$box yMin]) [list [expr {[$box xMin] - $near}] [expr {[$box xMax] + $near}]]
}
set neighbours 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![info exists row_boxes([$box yMin])] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    foreach span $row_boxes([$box yMin]) {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
            incr neighbours
            foreach net [signal_nets $inst] {
                set changed_net([$net getName]) $net
            }
            break
        }
    }
}
puts "eco: [array size changed_net] nets to reroute, with the nets of $neighbours cells beside the changed ones"

# Scan enable nets
# The ECO route stopped three times in the router's third pass on a scan
# flop's SE pin without an access point, on nets that the repair had not
# touched (R17 once, R18 twice, on two different pins). Every net that
# reaches an SE pin is therefore routed again from its guides. These nets carry the scan
# enable, which has a quarter of the scan period in shift and is constant
# in the functional mode.
set scan_enable_nets 0
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            if {![info exists changed_net([$net getName])]} {
                set changed_net([$net getName]) $net
                incr scan_enable_nets
            }
            break
        }
    }
}
puts "eco: $scan_enable_nets scan enable nets routed again as well"

# Pins that stopped an earlier ECO route for want of an access point
proc pin_net {pin} {
    set slash [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 403 "no cell for pin $pin"
    }
    return [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
}
set pins [open flow/eco_access_pins.txt]
foreach line [split [read $pins] \n] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
        set net [pin_net [string trim $line]]
        set changed_net([$net getName]) $net
        puts "eco: [$net getName] is routed again, for pin $line"
    }
}
close $pins

foreach name [array names changed_net] {
    set net $changed_net($name)
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 402 "net $name has no global route guides for the ECO route"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Route
# The router reruns its first passes over the whole die even for a few nets
# (R17: 34 min and 1,849 violations for 54 nets), so it runs only when a net
# changed. A pin left without an access point stops the router; that net
# loses its wires as well and the route runs again, at most twice more.
if {[array size changed_net]} {
    for {set attempt 1} {1} {incr attempt} {
        # The router's error names only its number, so its messages are
        # copied to a file that names the pin.
        set attempt_log $build_dir/6_eco_route_$attempt.log
        utl::teeFileBegin $attempt_log
        set failed [catch {detailed_route -output_drc $build_dir/6_eco_drc.rpt \
                               -droute_end_iter 64 -verbose 1} message]
        utl::teeFileEnd
        if {!$failed} {
            break
        }
        set messages [open $attempt_log]
        set text [read $messages]
        close $messages
        if {$attempt == 3 || $message ne "DRT-1231"
            || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
            error $message
        }
        set net [pin_net $pin]
        puts "eco: route attempt $attempt stopped on $pin, net [$net getName] loses its wires"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
if {![design_is_routed]} {
    utl::error FLW 401 "nets are left unrouted after the ECO route"
}
check_antennas -report_file $build_dir/6_eco_antennas.rpt

# A net that carries a port's name but not the port would share the name
# with the port in the written netlist.
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        puts "eco: net [$net getName] renamed, it is not on its port"
        $net rename "[$net getName]_internal"
    }
}

# Fill and supplies
# The same fillers as the fill stage, SLVT ones beside SLVT cells.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
report_design_area
write_db $build_dir/6_final.odb
