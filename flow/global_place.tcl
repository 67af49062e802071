# Global placement of lugano_mig at the slow corner

set corners ss
source flow/setup.tcl
read_db $build_dir/2_pdn.odb

# A constraint that matches nothing only warns in OpenSTA, so the warnings of
# the SDC are caught in a file and stop the flow.
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set sdc_log $build_dir/3_gpl_sdc.log
sta::redirect_file_begin $sdc_log
read_sdc $sdc
sta::redirect_file_end
set sdc_messages [read [set channel [open $sdc_log]]]
close $channel
if {[regexp {WARNING|ERROR} $sdc_messages]} {
    puts $sdc_messages
    error "global placement: the SDC reads with warnings"
}

# The scan enable is left free in the flow, so that its net gets a buffer tree
# and the shift paths are repaired. Sign-off holds it by case analysis in each
# mode.
unset_case_analysis [get_ports scan_en]
set_flow_rc
set_dont_use $dont_use

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# port buffers
buffer_ports

# global placement
# Every cell is padded by a site on each side, as at every later
# legalization, so a density of 0.70 spreads the cells as 0.60 did without
# padding (the density the regions were sized for). The routability mode is
# left off, because the global route shows no overflow without it, and it
# adds about five minutes.
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# scan chains
# Chains are stitched by location as soon as cells have places, so that the
# scan inputs never need tie cells.
source flow/scan_stitch.tcl

# checks
check_setup -unconstrained_endpoints -verbose > $build_dir/3_gpl_unconstrained.rpt
set unconstrained [read [set channel [open $build_dir/3_gpl_unconstrained.rpt]]]
close $channel
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "global placement: unconstrained endpoints"
}

# macro legality
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "global placement: macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "global placement: macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "global placement: macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# supply pins
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$pin getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "global placement: $unconnected supply pins are not connected"
}

write_db $build_dir/3_gpl.odb
