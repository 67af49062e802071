# Swap the synthesized flops for their scan twins
set corners {ss}
source flow/setup.tcl

foreach lef $lefs {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# Test enables
# Every scan flop and every inferred clock gate takes scan_en on SE now,
# which is its final connection. Scan data inputs are tied low until the
# chains are stitched by location after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $tie_lo 0]]
set tie_inst [odb::dbInst_create $block $tie_master scan_in_tie]
set scan_data_tie [odb::dbNet_create $block scan_in_tie_net]
[$tie_inst findITerm [lindex $tie_lo 1]] connect $scan_data_tie

# flop pairs
set twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set masters {}
foreach {plain scan} $twins {
    dict set masters ${plain}_ASAP7_75t_L [$db findMaster ${scan}_ASAP7_75t_L]
}

proc tied_low {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set gates 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    if {[string match ICG*_ASAP7_75t_* $master_name]} {
        set enable_pin [$inst findITerm SE]
        set net [$enable_pin getNet]
        if {$net ne "NULL" && [tied_low $net]} {
            $enable_pin disconnect
            $enable_pin connect $scan_enable
            incr gates
        }
        continue
    }

    if {![dict exists $masters $master_name]} {
        continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [dict get $masters $master_name] ${name}_scan]
    foreach pin {CLK D QN} {
        [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $scan_data_tie
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan swap: $swapped flops, $gates inferred clock gates on scan_en"

# Ties left without a load
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                set net [$pin getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
}

# Flops left without a scan twin
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        puts "no scan twin: [$inst getName] ($master_name)"
    }
}

write_db $build_dir/2_scan.odb
write_verilog $build_dir/2_scan.v
