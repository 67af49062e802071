# Geometry of a placed or routed database, one line per die, macro, cell and blockage

set db_path $::env(LAYOUT_DB)
set out_path $::env(LAYOUT_GEOMETRY)
read_db $db_path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box {rect} {
    return [format "%.3f %.3f %.3f %.3f" \
        [expr {[$rect xMin] / $::dbu}] [expr {[$rect yMin] / $::dbu}] \
        [expr {[$rect xMax] / $::dbu}] [expr {[$rect yMax] / $::dbu}]]
}

set out [open $out_path w]
puts $out "die [box [$block getDieArea]]"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "macro [box [$inst getBBox]] [$inst getName]"
    } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
        puts $out "cell [box [$inst getBBox]] [$inst getName]"
    }
}
foreach blockage [$block getBlockages] {
    puts $out "blockage [box [$blockage getBBox]] [$blockage isSoft]"
}
close $out
