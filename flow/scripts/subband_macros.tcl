# ===========================================================================
# subband_macros.tcl : SRAM stack of the partition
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
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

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
set spec_height [expr {[[$spectrum getMaster] getHeight] / $dbu}]

# The 512x64 spans the core at the north edge, pins facing south, so no
# net has to pass beside it. Its pins run along its whole lower edge, and
# the strip below it carries their nets out to the channels beside the
# banks. The banks face each other across the butterfly band, which takes
# SUBBAND_BAND_SHARE of the height left below the strip.
set centre [expr {($core_lx + $core_ux) / 2}]
set strip  $::env(SUBBAND_SPECTRUM_STRIP)
set spec_x [expr {$core_lx + round(($centre - $spec_width / 2 - $core_lx) / $site) * $site}]
set bank_x [expr {$core_lx + round(($centre - $bank_width / 2 - $core_lx) / $site) * $site}]
set spec_y [expr {$core_ly + floor(($core_uy - $spec_height - $core_ly) / $row) * $row}]
set upper_y [expr {$core_ly + floor(($spec_y - $strip - $bank_height - $core_ly) / $row) * $row}]
set spare  [expr {$upper_y - $core_ly - $bank_height}]
set band   [expr {round($::env(SUBBAND_BAND_SHARE) * $spare / $row) * $row}]
set lower_y [expr {$upper_y - $band - $bank_height}]

place_macro -macro_name [$spectrum getName] -location [list $spec_x $spec_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 0] getName] -location [list $bank_x $upper_y] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank_x $lower_y] -orientation MX -exact

foreach inst [concat $banks [list $spectrum]] {
    $inst setPlacementStatus FIRM
}

# The channels beside the banks carry the 512x64's nets and those between
# the band and the south region. Cells there are held to a share of the
# density to leave them room.
set dbu_x0 [expr {round($core_lx * $dbu)}]
set dbu_x1 [expr {round($core_ux * $dbu)}]
set channel_y0 [expr {round($lower_y * $dbu)}]
set channel_y1 [expr {round($spec_y * $dbu)}]
set bank_box [[lindex $banks 0] getBBox]
foreach {x0 x1} [list $dbu_x0 [$bank_box xMin] [$bank_box xMax] $dbu_x1] {
    set blockage [odb::dbBlockage_create $block $x0 $channel_y0 $x1 $channel_y1]
    $blockage setMaxDensity $::env(SUBBAND_CHANNEL_DENSITY)
}

puts [format "macros: strip %.2f um, band %.2f um, south region %.2f um, channels beside the banks %.2f and %.2f um" \
    [expr {$spec_y - $upper_y - $bank_height}] [expr {$upper_y - $lower_y - $bank_height}] \
    [expr {$lower_y - $core_ly}] [expr {$bank_x - $core_lx}] [expr {$core_ux - $bank_x - $bank_width}]]
