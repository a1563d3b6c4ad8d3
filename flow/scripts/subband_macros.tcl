# ===========================================================================
# subband_macros.tcl : banks north, 512x64 south, facing the strip
# ===========================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set site 0.48
set row  3.78

# macros by cell
set banks    {}
set spectrum {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_512x32_c2_bm_bist { lappend banks $inst }
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend spectrum $inst }
    }
}
if {[llength $banks] != 2 || [llength $spectrum] != 1} {
    error "subband_macros: expected two 2P banks and one 512x64, found [llength $banks] and [llength $spectrum]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set spectrum [lindex $spectrum 0]

set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / $dbu}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / $dbu}]
set spec_width  [expr {[[$spectrum getMaster] getWidth] / $dbu}]

# Banks at the west and east ends of the north edge, pins facing south.
# The 512x64 stands at the east end of the south edge at MX, so its pins
# face north too, and the ports' region lies west of it.
set bank_y  [expr {$core_ly + floor(($core_uy - $bank_height - $core_ly) / $row) * $row}]
set east_x  [expr {$core_lx + floor(($core_ux - $bank_width - $core_lx) / $site) * $site}]
set spec_x  [expr {$core_lx + floor(($core_ux - $spec_width - $core_lx) / $site) * $site}]

place_macro -macro_name [[lindex $banks 0] getName] -location [list $core_lx $bank_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $east_x $bank_y] -orientation R0 -exact
place_macro -macro_name [$spectrum getName] -location [list $spec_x $core_ly] -orientation MX -exact

foreach inst [concat $banks [list $spectrum]] {
    $inst setPlacementStatus FIRM
}

set spec_box [$spectrum getBBox]
puts [format "macros: strip %.2f um under the banks, ports' region %.2f um wide, %.2f um between the banks" \
    [expr {$bank_y - [$spec_box yMax] / $dbu}] [expr {$spec_x - $core_lx}] \
    [expr {$east_x - $core_lx - $bank_width}]]
