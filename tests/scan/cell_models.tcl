# Cell models for the scan shift simulation, from the kit's Liberty
# The Verilog models in the platform exist only for RVT and use UDP tables,
# so Yosys turns the LVT and SLVT Liberty functions into plain models instead.
yosys -import

set build_dir $::env(SCAN_SIM)
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM

set libraries {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    }
}

# Yosys reads no compressed Liberty.
set clock_gates {}
foreach library $libraries {
    set plain $library
    if {[file extension $library] eq ".gz"} {
        set plain $build_dir/[file rootname [file tail $library]]
        exec gzip -dc $library > $plain
    }
    read_liberty -ignore_miss_func -ignore_miss_dir $plain
    set handle [open $plain]
    lappend clock_gates {*}[lmap {match name} [regexp -all -inline {cell \((ICG\w+)\)} [read $handle]] {set name}]
    close $handle
    if {$plain ne $library} {
        file delete $plain
    }
}
write_verilog -noattr $build_dir/cells.v

# Register delay
# Every register updates 10 ps after its clock edge. The clock trees are
# zero-delay buffers in simulation, and a register clocked through more of
# them would otherwise take the data of its neighbours from the same edge.
set handle [open $build_dir/cells.v]
set models [read $handle]
close $handle
set updates [regsub -all { <= } $models { <= #0.01 } models]
if {$updates == 0} {
    error "cell models: no register update found in $build_dir/cells.v"
}
set handle [open $build_dir/cells.v w]
puts $handle "`timescale 1ns / 1ps"
puts -nonewline $handle $models
close $handle

# Clock gates
# Their Liberty has only a state table, which Yosys leaves out.
set handle [open $build_dir/clock_gates.v w]
foreach name [lsort -unique $clock_gates] {
    puts $handle "module $name (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"
}
close $handle
