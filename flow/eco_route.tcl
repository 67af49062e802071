# Route and fill of the ECO's changes on lugano_mig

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

proc master_shape {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [list [$mterm getName] [[$box getTechLayer] getName] \
                                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shape]
}

# Changed nets
# A net whose pins changed, or that reaches a new, resized or moved cell,
# needs the route. A cell swapped to a master of the same size and pins, in
# the same place, keeps its wires.
set db [ord::get_db]
set swapped 0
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
    if {[info exists before($name)] && $before($name) ne $now && [lrange $before($name) 1 2] eq [lrange $now 1 2]
        && [master_shape [$db findMaster [lindex $before($name) 0]]] eq [master_shape [$inst getMaster]]} {
        incr swapped
        continue
    }
    if {![info exists before($name)] || $before($name) ne $now} {
        lappend changed_insts $inst
        foreach net [signal_nets $inst] {
            set changed_net([$net getName]) $net
        }
    }
}
puts "eco: $swapped cells swapped in place, [llength $changed_insts] new or changed cells, [array size changed_net] nets on them"

# Route
# The router reruns its first passes over the whole die even for a few nets
# (R17: 34 min and 1,849 violations for 54 nets), so it runs only when a net
# changed. It then routes every net again from its global route guides.
# Routing the changed nets alone, with the rest kept, stopped four times in
# the router's third pass on a scan flop pin of an untouched net that had no
# access point left (DRT-1231; R17 once, R18 three times, on three different
# pins, after the nets beside the changed cells, all scan enable nets and the
# pins of the earlier stops had lost their wires as well). A route of every
# net from its guides takes as long as the detailed route stage.
if {[array size changed_net]} {
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[llength [$net getGuides]] == 0} {
            utl::error FLW 402 "net [$net getName] has no global route guides for the ECO route"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $rerouted nets lose their wires and are routed again from their guides"
    detailed_route -output_drc $build_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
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
write_db $build_dir/6_3_route.odb
