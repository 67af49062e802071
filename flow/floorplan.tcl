# Floorplan of lugano_mig

set corners ss
source flow/setup.tcl
read_db $build_dir/2_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# area with scan flops in
# A flop that the scan swap has not replaced yet is counted at its scan twin's
# area, so the outline is the same before and after the swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# outline
set utilization 0.53
set aspect 1.4
set row_height 0.27
set site_width 0.054
set margin 1.08
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_target / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]

# macros by kind
# The fakeram and fakeregfile pins are all on the west edge in R0, so MY turns
# them to the east. Landing banks are the regfiles written on another clock
# than they are read.
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc clock_nets_differ {inst} {
    set read_net [[$inst findITerm rclk] getNet]
    set write_net [[$inst findITerm wclk] getNet]
    return [expr {$read_net ne $write_net}]
}

set directory_banks [macros_of fakeram_256x64]
set park_banks [macros_of fakeregfile_128x64]
set landing_banks {}
set bitmap_banks {}
foreach inst [macros_of fakeregfile_64x64] {
    if {[clock_nets_differ $inst]} {
        lappend landing_banks $inst
    } else {
        lappend bitmap_banks $inst
    }
}
if {[llength $directory_banks] != 4 || [llength $park_banks] != 2 ||
    [llength $landing_banks] != 4 || [llength $bitmap_banks] != 1} {
    utl::error FLW 101 "unexpected macro set: [llength $directory_banks] directory,\
        [llength $park_banks] park, [llength $landing_banks] landing, [llength $bitmap_banks] bitmap"
}

proc place_bank {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc snap {value} {
    return [expr {round($value / $::site_width) * $::site_width}]
}

# Macro pins sit on M4 tracks only when the macro's y is a multiple of the
# track pitch, so a stack of 28 um regfiles keeps a gap of a few nm.
set track_pitch 0.048

proc track_above {y} {
    return [expr {ceil($y / $::track_pitch - 1e-6) * $::track_pitch}]
}

proc track_below {y} {
    return [expr {floor($y / $::track_pitch + 1e-6) * $::track_pitch}]
}

# directory banks
# Two columns of two in the north-west corner, pins facing the lookup
# channel. They sit flush with the north edge, because the write buffer and
# ingress need about 75 um of height over the west half. The lookup logic
# takes about 7 um of the channel, and the rest is halo and hold buffer room.
set bank_width 16.72
set lookup_channel 16.0
set directory_east [snap [expr {$core_left + $bank_width + $lookup_channel}]]
foreach inst $directory_banks index {0 1 2 3} {
    if {$index % 2 == 0} {
        set y $core_top
    }
    set y [track_below [expr {$y - [um [[$inst getMaster] getHeight]]}]]
    if {$index < 2} {
        place_bank $inst $core_left $y MY
    } else {
        place_bank $inst $directory_east $y R0
    }
}

# bitmap and park banks
# One column in the middle of the north edge, pins west to the slot CAM
set regfile_width 8.36
set column_x [snap [expr {$core_middle - $regfile_width / 2}]]
set y $core_top
foreach inst [concat $bitmap_banks $park_banks] {
    set y [track_below [expr {$y - [um [[$inst getMaster] getHeight]]}]]
    place_bank $inst $column_x $y R0
}

# landing buffer
# Two columns of two centred on the far_clk pin, pins facing the channel
# between them, with the far_clk logic east of them
set landing_height 28.0
set landing_channel 16.0
set far_band 20.0
set landing_east [snap [expr {$core_right - $far_band - $regfile_width}]]
set landing_west [snap [expr {$landing_east - $landing_channel - $regfile_width}]]
set landing_bottom [expr {round(($core_bottom + $core_top) / 2 / $row_height) * $row_height - $landing_height}]
foreach inst $landing_banks index {0 1 2 3} {
    if {$index % 2 == 0} {
        set y [track_above $landing_bottom]
    } else {
        set y [track_above [expr {$y + $landing_height}]]
    }
    if {$index < 2} {
        place_bank $inst $landing_west $y MY
    } else {
        place_bank $inst $landing_east $y R0
    }
}

# rows, halos and taps
# Rows stop 2 um from every macro. Taps every 25 um keep each cell within the
# kit's 30 um of a tap, and the row ends beside macros take one each.
set halo 2.0
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# hold buffer room at the SRAM pins
# A soft strip beyond the halo on each pin edge keeps global placement out and
# leaves space for about five hold buffers per SRAM input after the clock tree.
set hold_strip 2.0
foreach inst [concat $directory_banks $bitmap_banks $park_banks $landing_banks] {
    set box [$inst getBBox]
    set x_min [um [$box xMin]]
    set x_max [um [$box xMax]]
    set y_min [um [$box yMin]]
    set y_max [um [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        set strip [list [expr {$x_max + $halo}] $y_min [expr {$x_max + $halo + $hold_strip}] $y_max]
    } else {
        set strip [list [expr {$x_min - $halo - $hold_strip}] $y_min [expr {$x_min - $halo}] $y_max]
    }
    create_blockage -region $strip -soft
}

# clock root keep-out
# The scan mux, root buffer, four regional gates and the always-on enable
# registers are placed here by the clock step, beside the core_clk pin.
set root_width 15.12
set root_height 10.26
create_blockage -region [list [expr {$core_middle - $root_width / 2}] $core_bottom \
    [expr {$core_middle + $root_width / 2}] [expr {$core_bottom + $root_height}]]

# pins
# Buses are ordered byte lane by byte lane, with each byte enable beside its
# data byte, and the control fields nearest the middle of their edge.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc lanes {data byte_en count} {
    set bits {}
    for {set lane 0} {$lane < $count} {incr lane} {
        lappend bits "$byte_en\[$lane\]"
        for {set i 0} {$i < 8} {incr i} {
            lappend bits "$data\[[expr {8 * $lane + $i}]\]"
        }
    }
    return $bits
}

proc pin_group {edge from to pins} {
    set_io_pin_constraint -region $edge:[format %.3f $from]-[format %.3f $to] \
        -pin_names $pins -group -order
}

set die_middle_x [expr {$die_width / 2}]
set die_middle_y [expr {$die_height / 2}]

foreach {name offset} {core_clk 0 scan_clk -0.96 core_rst_n 0.96 m2s_valid -1.92 m2s_ready 1.92} {
    place_pin -pin_name $name -layer M5 -location [list [expr {$die_middle_x + $offset}] 0] \
        -pin_size {0.024 0.096} -force_to_die_boundary
}
foreach {name offset} {far_clk 0 far_rst_n 0.96} {
    place_pin -pin_name $name -layer M4 -location [list $die_width [expr {$die_middle_y + $offset}]] \
        -pin_size {0.096 0.024} -force_to_die_boundary
}

set edge_clear 2.0
set middle_clear 4.0

pin_group bottom $edge_clear [expr {$die_middle_x - $middle_clear}] [concat \
    [lanes m2s_data m2s_byte_en 64] [bus m2s_addr 34] [bus m2s_tag 16] [bus m2s_opcode 3]]
pin_group bottom [expr {$die_middle_x + $middle_clear}] [expr {$die_width - $edge_clear}] [concat \
    s2m_valid s2m_ready [bus s2m_opcode 2] [bus s2m_tag 16] [bus s2m_data 512]]

set near_split [expr {0.54 * $die_width}]
pin_group top $edge_clear $near_split [concat \
    [lanes near_req_data near_req_byte_en 64] [bus near_req_addr 30] [bus near_req_tag 16] \
    near_req_write near_req_valid near_req_ready]
pin_group top $near_split [expr {$die_width - $edge_clear}] [concat \
    near_rsp_valid near_rsp_ready [bus near_rsp_tag 16] [bus near_rsp_data 512]]

pin_group right $edge_clear [expr {$die_middle_y - $middle_clear}] [concat \
    [lanes far_req_data far_req_byte_en 32] [bus far_req_addr 34] [bus far_req_tag 5] \
    far_req_last far_req_write far_req_valid far_req_ready]
pin_group right [expr {$die_middle_y + $middle_clear}] [expr {$die_height - $edge_clear}] [concat \
    far_rsp_valid [bus far_rsp_tag 5] far_rsp_last [bus far_rsp_data 256]]

pin_group left $edge_clear [expr {$die_height - $edge_clear}] [concat \
    scan_mode scan_en [bus scan_in 32] [bus scan_out 32]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks

report_design_area
write_db $build_dir/2_floorplan.odb
