# ===========================================================================
# subband_floorplan.tcl : partition outline from measured cell area
# ===========================================================================

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# cell area with every flop counted as its scan twin
set cell_area  0.0
set macro_area 0.0
set heights    [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict set heights [$master getName] [expr {[$master getHeight] / $dbu}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Die x and the core margins keep the core on the 0.48 um site grid
# counted from the die origin, which the tracks and the top share.
set site        0.48
set row         3.78
set die_width   $::env(DIE_WIDTH)
set margin_x    2.40
set margin_y    3.78
set core_width  [expr {floor(($die_width - 2 * $margin_x) / $site) * $site}]

# Core height from the target utilization of the area beside the macros.
# The banks stand along the north edge and the 512x64 along the south,
# so the floor is one of each with a strip of 60 um between them.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set column 0.0
foreach height [dict values $heights] {
    set column [expr {$column + $height}]
}
set needed [expr {($cell_area / $utilization + $macro_area) / $core_width}]
set floor  [expr {$column + 2 * $halo_y + 60.0}]
set core_height [expr {ceil(max($needed, $floor) / $row) * $row}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set free [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: cells %.0f um2 (scan twins), macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, ratio %.2f" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts [format "floorplan: utilization %.1f%% of %.0f um2 beside the macros%s" \
    [expr {100 * $cell_area / $free}] $free \
    [expr {$needed < $floor ? ", height set by the macro column" : ""}]]
