# Standard-cell density in 5 um bins, against the area free of macros

if {![info exists ::env(DENSITY_DB)] || ![file exists $::env(DENSITY_DB)]} {
    puts "FAIL  set DENSITY_DB to an existing database"
    exit 1
}
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {int(ceil(double([$core xMax] - $x0) / $bin))}]
set rows [expr {int(ceil(double([$core yMax] - $y0) / $bin))}]

# area of a box in each bin that it overlaps
proc add_box {name box} {
    upvar $name area
    global x0 y0 bin columns rows
    set first_column [expr {max(0, ([$box xMin] - $x0) / $bin)}]
    set last_column [expr {min($columns - 1, ([$box xMax] - $x0) / $bin)}]
    set first_row [expr {max(0, ([$box yMin] - $y0) / $bin)}]
    set last_row [expr {min($rows - 1, ([$box yMax] - $y0) / $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set left [expr {$x0 + $column * $bin}]
            set bottom [expr {$y0 + $row * $bin}]
            set width [expr {min([$box xMax], $left + $bin) - max([$box xMin], $left)}]
            set height [expr {min([$box yMax], $bottom + $bin) - max([$box yMin], $bottom)}]
            if {$width > 0 && $height > 0} {
                set key $column,$row
                if {![info exists area($key)]} {
                    set area($key) 0.0
                }
                set area($key) [expr {$area($key) + double($width) * $height}]
            }
        }
    }
}

array set macro_area {}
array set cell_area {}
array set hold_area {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        add_box macro_area [$inst getBBox]
        continue
    }
    add_box cell_area [$inst getBBox]
    if {[string match hold* [$inst getName]]} {
        add_box hold_area [$inst getBBox]
    }
}

# bins with at least half their area free of macros
set bin_area [expr {double($bin) * $bin}]
set counted 0
set over_80 0
set over_90 0
set densest {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set key $column,$row
        set free [expr {$bin_area - ([info exists macro_area($key)] ? $macro_area($key) : 0)}]
        if {$free < 0.5 * $bin_area} {
            continue
        }
        incr counted
        set density [expr {([info exists cell_area($key)] ? $cell_area($key) : 0) / $free}]
        set hold [expr {([info exists hold_area($key)] ? $hold_area($key) : 0) / $free}]
        if {$density > 0.8} {
            incr over_80
        }
        if {$density > 0.9} {
            incr over_90
        }
        lappend densest [list $density [expr {5 * $column}] [expr {5 * $row}] $hold]
    }
}
if {$counted == 0} {
    puts "FAIL  no bin of $::env(DENSITY_DB) is free of macros"
    exit 1
}

puts "cell density: $counted bins, $over_80 over 80%, $over_90 over 90%"
foreach entry [lrange [lsort -real -decreasing -index 0 $densest] 0 [expr {[info exists ::env(DENSITY_BINS)] ? $::env(DENSITY_BINS) - 1 : 14}]] {
    lassign $entry density x y hold
    puts [format "  x %3d um, y %3d um: %3.0f%% cells, %3.0f%% hold cells" $x $y \
        [expr {100 * $density}] [expr {100 * $hold}]]
}
