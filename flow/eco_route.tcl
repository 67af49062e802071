# Route and fill of the ECO's changes on lugano_mig

source flow/setup.tcl
read_db $build_dir/6_2_eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
source $build_dir/6_eco_reference.tcl
source flow/eco_helpers.tcl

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

# changed nets
# A cell swapped in place to a master of the same size and pins keeps its
# wires.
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

# route
# The router runs only when a net changed, because it reruns its first passes
# over the whole die even for a few nets. Every net is then routed again from
# its guides. Routing the changed nets alone stopped in the third pass on scan
# flop pins of untouched nets with no access point left (DRT-1231).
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

# fill and supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
report_design_area
write_db $build_dir/6_3_route.odb
