# Threshold-voltage swaps on the routed lugano_mig

source flow/setup.tcl
read_db $build_dir/6_3_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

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

# Listed swaps
# A new master must have the size and pins of the old one, so that the
# routed wires stay valid and the route is not run again.
set swaps [open flow/eco_swaps.txt]
foreach line [split [read $swaps] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lassign $line inst_name master_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 501 "eco swap: no cell $inst_name"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 502 "eco swap: no master $master_name"
    }
    set old [$inst getMaster]
    if {[master_shape $old] ne [master_shape $master]} {
        utl::error FLW 503 "eco swap: $master_name differs from [$old getName] in size or pins"
    }
    $inst swapMaster $master
    puts "eco swap: $inst_name [$old getName] -> $master_name"
}
close $swaps

write_db $build_dir/6_final.odb
