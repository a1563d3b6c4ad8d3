# ===========================================================================
# top_macros.tcl : partitions in two rows, SRAMs along the south edge
# ===========================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site  0.48
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set parts {}
set srams {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell eq $::env(PARTITION_CELL)} {
        lappend parts $inst
    } elseif {[string match RM_IHPSG13_1P_512x32* $cell]} {
        lappend srams $inst
    }
}
if {[llength $parts] != 4 || [llength $srams] != 4} {
    error "top_macros: expected four partitions and four 512x32 SRAMs, found [llength $parts] and [llength $srams]"
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set parts [lsort -command $by_name $parts]
set srams [lsort -command $by_name $srams]

# P0 and P1 form the south row from west to east, P2 and P3 stand north
# of them. Each column's origin is a multiple of the strap pitch.
set part_width  [expr {[[[lindex $parts 0] getMaster] getWidth] / $dbu}]
set part_height [expr {[[[lindex $parts 0] getMaster] getHeight] / $dbu}]
set north_y [expr {[$die yMax] / $dbu - $part_height}]
set south_y [expr {$north_y - $::env(PARTITION_ROW_CHANNEL) - $part_height}]
set column_x [list 0.0 [expr {$part_width + $::env(PARTITION_CHANNEL)}]]
# The west column stands on the die's edge, outside the core, whose rows
# end inside it, so the partitions are placed in the database directly.
foreach part $parts x [concat $column_x $column_x] y [list $south_y $south_y $north_y $north_y] {
    $part setOrient R0
    $part setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# Two pairs STITCH_GAP apart about the die's centre, with their pins
# facing north.
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / $dbu}]
set centre [expr {([$die xMin] + [$die xMax]) / (2 * $dbu)}]
set stitch $::env(STITCH_GAP)
set pair   [expr {2 * $halo_x}]
set sram_y [expr {[$core yMin] / $dbu}]
set positions [list \
    [expr {$centre - $stitch / 2 - 2 * $sram_width - $pair}] \
    [expr {$centre - $stitch / 2 - $sram_width}] \
    [expr {$centre + $stitch / 2}] \
    [expr {$centre + $stitch / 2 + $sram_width + $pair}]]
foreach sram $srams position $positions {
    set sram_x [expr {round($position / $site) * $site}]
    place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation MX -exact
}

foreach inst [concat $parts $srams] {
    $inst setPlacementStatus FIRM
}
puts [format "macros: partition rows at y %.2f and %.2f um, SRAM pairs from %.2f to %.2f um" \
    $south_y $north_y [lindex $positions 0] [expr {[lindex $positions end] + $sram_width}]]
