# Platform and libraries for every stage of the lugano_mig flow

set design lugano_mig
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]

# platform
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# macros
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# LEF views
set lefs [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros {
    lappend lefs $lef_dir/$macro.lef
}

# Liberty by corner
# LVT comes first, so ties, flops and clock cells are LVT. SLVT is there for
# timing repair only. The SRAMs have a typical view alone, which every corner
# reads and the SDC derates.
set vts {LVT SLVT}
set corner_names {ss tt ff}
array set corner_tag {ss SS tt TT ff FF}
foreach corner $corner_names {
    set tag $corner_tag($corner)
    set libs($corner) {}
    foreach vt $vts {
        lappend libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macros {
        lappend libs($corner) $lib_dir/$macro.lib
    }
}

# Cells kept out of mapping and repair
# The small xp cells are kept out for pin access, as in the stock platform.
# DFFHQx4 and DFFLQx4 have no scan twin. The asynchronous-reset flop stays
# available because the reset synchronizers need it.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQx4*
    DHL* DLL*
}

# clock gate inferred by synthesis
set icg_cell ICGx1_ASAP7_75t_L

# ties
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}

# Yosys reads only the names above.
if {[info commands define_corners] eq ""} {
    return
}

# The kit's Liberty puts timing groups on output pins, which OpenSTA reports
# on every read.
suppress_message STA 1212

# corners
if {![info exists corners]} {
    set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# Parasitic estimates
# Clock nets are estimated on M5, where the planned trunks run. The
# platform's averaged clock figure has 2.7 times the resistance of M5.
proc set_flow_rc {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}
