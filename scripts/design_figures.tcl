# Gated flop share, SLVT share, utilization and outline of lugano_mig

# Only the names of the flow are needed, so setup.tcl runs in an interpreter
# without the timer, where it stops before reading Liberty.
set setup [interp create]
$setup eval {source flow/setup.tcl}
set build_dir [$setup eval {set build_dir}]
interp delete $setup

# FIGURES_DB picks the database and FIGURES_FLOORPLAN_DB the floorplan
set database [expr {[info exists ::env(FIGURES_DB)] ? $::env(FIGURES_DB) : "$build_dir/6_final.odb"}]
set floorplan_db [expr {[info exists ::env(FIGURES_FLOORPLAN_DB)] ? $::env(FIGURES_FLOORPLAN_DB) : "$build_dir/2_pdn.odb"}]

# the specification's limits
# Utilization (53%) and outline (1.4:1) are targets rather than limits. We
# accept 52.0 to 54.0 and 1.38 to 1.42 because the outline is rounded to the
# row and site grid.
set gated_limit 90.0
set slvt_limit 32.0
set utilization_range {52.0 54.0}
set aspect_range {1.38 1.42}

# report
if {[catch {open $build_dir/design_figures.rpt w} report]} {
    puts "FAIL  cannot write $build_dir/design_figures.rpt: $report"
    exit 1
}
set failures 0

proc say {text} {
    puts $text
    puts $::report $text
}

proc result {ok name value limit} {
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    say [format "%-5s %-19s %-9s %s" $verdict $name $value $limit]
    if {!$ok} {
        incr ::failures
    }
}

proc give_up {reason} {
    say "FAIL  $reason"
    close $::report
    exit 1
}

proc open_block {path} {
    if {![file exists $path]} {
        give_up "missing database $path"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        give_up "no block in $path"
    }
    return [$chip getBlock]
}

proc um2 {block master} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    return [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}

proc has_signal_pins {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# Fill and decap (LEF class CORE SPACER) are left out, so the final figure is
# not the full rows. Taps count, as in the floorplan check.
proc utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set used [expr {$used + [um2 $block $master]}]
        }
    }
    set core [$block getCoreArea]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
    if {$core_area <= 0} {
        give_up "no core area in [$block getName]"
    }
    return [list [expr {100.0 * $used / $core_area}] $core_area]
}

say "design figures of $database"

# starting utilization, with the scan flops in and before placement
set floorplan [open_block $floorplan_db]
lassign [utilization $floorplan] start_utilization core_area
lassign $utilization_range low high
result [expr {$start_utilization >= $low && $start_utilization <= $high}] start_utilization \
    [format "%.2f%%" $start_utilization] \
    [format "target 53%%, %.1f to %.1f (%s, core %.0f um2)" $low $high [file tail $floorplan_db] $core_area]

set block [open_block $database]
lassign [utilization $block] final_utilization core_area
say [format "note  %-19s %-9s no limit (core %.0f um2)" final_utilization [format "%.2f%%" $final_utilization] $core_area]

# outline
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign $aspect_range low high
result [expr {$aspect >= $low && $aspect <= $high}] outline_ratio [format "%.3f" $aspect] \
    [format "target 1.4, %.2f to %.2f (core %.2f x %.2f um)" $low $high [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]

# SLVT share
# Taps, fill and decap have no signal pins and are left out, and so are the
# SRAMs. Every other standard cell counts, ties and clock cells included.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![has_signal_pins $master]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    give_up "no standard cells in $database"
}
set slvt_share [expr {100.0 * $slvt / $cells}]
result [expr {$slvt_share <= $slvt_limit}] slvt_share [format "%.2f%%" $slvt_share] \
    [format "at most %.0f%% (%d SLVT of %d cells)" $slvt_limit $slvt $cells]

# clock network walk
# The first gate on the way from core_clk names the sink's region, and the
# number of gates passed says whether it is gated. A clock that reaches any
# other pin fails, because the count would then miss registers.
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "no core_clk port in $database"
}
set registers {}
set sram_pins {}
set odd_pins {}
set passed {}
set visited [dict create]
set pending [list [list [$port getNet] ungated 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net region gates
    if {[dict exists $visited [$net getId]]} {
        continue
    }
    dict set visited [$net getId] 1
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [$inst getMaster]
        set pin_name [[$pin getMTerm] getName]
        if {[string match ICG* [$master getName]]} {
            if {$pin_name ne "CLK"} {
                lappend odd_pins "[$inst getName]/$pin_name"
                continue
            }
            set next_region $region
            if {$gates == 0} {
                set next_region [$inst getName]
            }
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                lappend pending [list $output $next_region [expr {$gates + 1}]]
            }
        } elseif {[$master isBlock]} {
            lappend sram_pins [list "[$inst getName]/$pin_name" $region $gates]
        } elseif {[$master isSequential]} {
            if {[[$pin getMTerm] getSigType] ne "CLOCK"} {
                lappend odd_pins "[$inst getName]/$pin_name"
                continue
            }
            lappend registers [list [$inst getName] $region $gates]
        } else {
            if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                dict incr passed [$master getName]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $region $gates]
                }
            }
        }
    }
}
if {[llength $registers] == 0} {
    give_up "core_clk reaches no register in $database"
}
say "note  core_clk passes [dict size $passed] kinds of cell besides buffers and gates: $passed"
if {[llength $odd_pins]} {
    give_up "core_clk reaches [llength $odd_pins] pins that are not clock pins, such as [lrange $odd_pins 0 4]"
}

# gated flop share
# The gates met first hang from the root net. Those named after a region
# (u_host_gate and so on) are the regional gates, and any other is a
# fine-grained gate on the always-on branch.
set gated 0
set fine_grained 0
set by_region [dict create]
set ungated_units [dict create]
foreach register $registers {
    lassign $register name region gates
    dict incr by_region $region
    if {$gates > 0} {
        incr gated
    } else {
        regexp {^([^./]+)} $name -> unit
        dict incr ungated_units $unit
    }
    if {$gates > 1 || ($gates == 1 && ![regexp {u_[a-z]+_gate} $region])} {
        incr fine_grained
    }
}
set total [llength $registers]
set gated_share [expr {100.0 * $gated / $total}]
result [expr {$gated_share >= $gated_limit}] gated_flop_share [format "%.2f%%" $gated_share] \
    [format "at least %.0f%% (%d of %d core_clk registers behind a gate)" $gated_limit $gated $total]

set regional_gates {}
foreach gate [lsort [dict keys $by_region]] {
    if {[regexp {u_([a-z]+)_gate} $gate -> label]} {
        lappend regional_gates $gate
        say [format "note  %-19s %-9d registers behind %s" ${label}_gate [dict get $by_region $gate] $gate]
    }
}
say [format "note  %-19s %-9d registers behind a fine-grained gate as well or alone" fine_grained $fine_grained]
set ungated [expr {[dict exists $by_region ungated] ? [dict get $by_region ungated] : 0}]
say [format "note  %-19s %-9d registers, by unit: %s" ungated $ungated $ungated_units]

set sram_gated 0
foreach sram_pin $sram_pins {
    if {[lindex $sram_pin 2] > 0} {
        incr sram_gated
    }
}
say [format "note  %-19s %-9d SRAM clock pins on core_clk, %d behind a gate (not in the share)" \
    sram_clocks [llength $sram_pins] $sram_gated]

if {[llength $regional_gates] != 4} {
    result 0 regional_gates [llength $regional_gates] "4 expected on the core_clk root: $regional_gates"
}

close $report
if {$failures} {
    puts "design figures: $failures missed"
    exit 1
}
puts "design figures: all met"
