# Yosys synthesis of lugano_mig, run as yosys -c flow/synth.tcl
yosys -import
source flow/setup.tcl

set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : $design}]
set rtl_files [expr {[info exists ::env(SYNTH_RTL)] ? $::env(SYNTH_RTL) : [lsort [glob rtl/*.sv]]}]
set out_dir $build_dir
file mkdir $out_dir

# cell views
# Standard cells and macros are read as black boxes, so the clock gate and
# SRAM wrappers resolve to library cells and the SRAM models are never read.
foreach lib $libs(ss) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set mapping_libs {}
foreach lib $libs(ss) {
    if {[regexp {_LVT_} $lib]} {
        lappend mapping_libs $lib
    }
}
set cell_lib_args {}
foreach lib $mapping_libs {
    lappend cell_lib_args -liberty $lib
}

# no scan flops or clock gates from the mapper
set dont_use_args {}
foreach pattern [concat $dont_use SDF* ICG*] {
    lappend dont_use_args -dont_use $pattern
}

# elaborate
read_slang --top $top --keep-hierarchy {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Units stay separate modules until mapping is done, so every cell of the
# final flat netlist carries its unit instance name as a prefix.
set units [tee -q -s result.string select -list-mod $top/c:* %M]
foreach unit [split [string trim $units] \n] {
    setattr -mod -set keep_hierarchy 1 $unit
}

# generic synthesis with Kogge-Stone adders
synth -top $top -flatten -hieropt -noabc -run :fine
synth -top $top -flatten -hieropt -noabc -run fine:check \
    -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
setundef -zero
opt_clean -purge

# clock gates
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flops take the name of the register they drive before mapping, so that
# equivalence and scan scripts find them by RTL name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap {*}$cell_lib_args {*}$dont_use_args
opt -purge

# technology mapping
set constraints_file $out_dir/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_L"
puts $handle "set_load 4.0"
close $handle
# The delay script balances deep logic that the default mapping leaves as
# long chains, for about 8% more cells.
abc -D 1000 -constr $constraints_file \
    -script $flow_home/scripts/abc_speed.script \
    {*}$cell_lib_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo

# unit report
set stat_lib_args $cell_lib_args
foreach macro $macros {
    lappend stat_lib_args -liberty $lib_dir/$macro.lib
}
tee -q -o $out_dir/synth_units.rpt stat -top $top {*}$stat_lib_args

set table [open $out_dir/synth_units.txt w]
puts $table [format "%-24s %8s %10s %7s %6s %6s" unit cells area flops gates macros]
foreach unit [concat [lsort [split [string trim $units] \n]] $top] {
    set text [tee -q -s result.string stat {*}$stat_lib_args $unit]
    set cells 0
    set flops 0
    set gates 0
    set macro_count 0
    regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> area
    foreach line [split $text \n] {
        if {![regexp {^\s+([0-9]+)\s+\S+\s+(\S+)$} $line -> count cell]} {
            continue
        }
        if {[regexp {_ASAP7_|^fake} $cell]} {
            incr cells $count
        }
        if {[regexp {^(DFF|SDF)} $cell]} {
            incr flops $count
        }
        if {[regexp {^ICG} $cell]} {
            incr gates $count
        }
        if {[regexp {^fake} $cell]} {
            incr macro_count $count
        }
    }
    set instance [expr {$unit eq $top ? "(top level)" : [regsub {^.*\.} $unit {}]}]
    puts $table [format "%-24s %8d %10.1f %7d %6d %6d" $instance $cells $area $flops $gates $macro_count]
}
close $table

# Mapped cells get public names inside their unit, so that flattening
# prefixes them with the unit instance name.
foreach unit [split [string trim $units] \n] {
    set cells [split [string trim [tee -q -s result.string select -list "$unit/c:\$*"]] \n]
    yosys cd $unit
    set index 0
    foreach cell $cells {
        yosys rename [lindex [split $cell /] end] g$index
        incr index
    }
    yosys cd
}

# flat netlist
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
check -assert -mapped
tee -o $out_dir/synth_check.rpt check
tee -o $out_dir/synth_stat.rpt stat {*}$stat_lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
