# ===========================================================================
# top_lane_clocks.tcl : lane clock muxes fixed at their clock pins
# ===========================================================================

# Left to the placer, each lane's clock mux went to the core's south
# edge, 180 um below its pin and 130 um below its tree, and the clock
# ran there and back. Each mux is fixed on the row at its clock pin.
# This runs after the rows are cut around the macros, since a row that
# holds a fixed cell is not cut, and its rail would then cross an SRAM.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach lane {l1 l5} {
    set pin   [[lindex [[$block findBTerm ${lane}_fclk] getBPins] 0] getBBox]
    set mux   [$block findInst u_clock_reset.u_${lane}_clock_mux.u_cell]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMin] == [$core xMin]} {
            $mux setOrient [$row getOrient]
            $mux setLocation [$box xMin] [$box yMin]
            $mux setPlacementStatus FIRM
            puts [format "lane clocks: %s clock mux at x %.2f um, y %.2f um" $lane \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
    }
    if {![$mux isFixed]} {
        error "top_lane_clocks: no row at the $lane clock pin"
    }
}
