# Parasitics of the report scripts, each of which defines its own give_up

# Each way of reading parasitics ends in one run of the timer, because pin
# queries crash it before that. Both return how the parasitics were found.
proc placement_parasitics {} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    return "estimated from placement"
}

# The views mark a SPEF that they estimated from a global route. Every net
# with a driver and a load must be annotated from the SPEF, or it would be
# timed without wires.
proc read_parasitics {spef nets} {
    if {![file exists $spef]} {
        give_up "no parasitics $spef"
    }
    set handle [open $spef]
    set header [read $handle 2000]
    close $handle
    read_spef $spef
    report_worst_slack -max -digits 1

    # Drivers whose net has no load, such as clock tree dummy loads and unused
    # SRAM outputs, have no wire and are left out.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set lines [split [string trim $annotation] \n]
    if {![regexp {^Found\s+\d+\s+unannotated drivers} [lindex $lines 0]]} {
        give_up "cannot read the parasitic annotation report"
    }
    set unannotated {}
    foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            give_up "cannot find the unannotated driver $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                       [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        give_up "[llength $unannotated] $nets have no parasitics in $spef, such as [lindex $unannotated 0]"
    }

    if {[string match "*estimated from the global route*" $header]} {
        return "ESTIMATED from the global route ($spef)"
    }
    return "extracted ($spef)"
}
