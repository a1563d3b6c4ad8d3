# ===========================================================================
# top_floorplan.tcl : top outline from partitions and band area
# ===========================================================================

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# partitions, SRAMs and cell area with every flop as its scan twin
set cell_area 0.0
set sram_area 0.0
set sram_height 0.0
set parts 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set width  [expr {[$master getWidth] / $dbu}]
    set height [expr {[$master getHeight] / $dbu}]
    if {[$master getName] eq $::env(PARTITION_CELL)} {
        incr parts
        set part_width  $width
        set part_height $height
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $width * $height}]
        set sram_height [expr {max($sram_height, $height)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
if {$parts == 0} {
    error "top_floorplan: no instance of $::env(PARTITION_CELL)"
}

# The partitions stand in two rows of two, north of the band, each
# column a whole number of strap pitches wide with its channel. The
# core reaches the north edge, on the 0.48 um site grid from the die
# origin.
if {$parts != 4} {
    error "top_floorplan: expected four instances of $::env(PARTITION_CELL), found $parts"
}
set site        0.48
set row         3.78
set channel     $::env(PARTITION_CHANNEL)
set row_channel $::env(PARTITION_ROW_CHANNEL)
set margin_y    3.78
set die_width   [expr {ceil((2 * $part_width + $channel) / $site - 1e-6) * $site}]
set core_width  $die_width

# The top's region is the core less its four partitions, channels
# included, and is held to the utilization with the SRAMs taken out.
# The band's floor is the SRAM height plus 40 um.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set part_area   [expr {$parts * $part_width * $part_height}]
set core_height [expr {($cell_area / $utilization + $sram_area + $part_area) / $core_width}]
set needed      [expr {$core_height - 2 * $part_height - $row_channel}]
set floor       [expr {$sram_height + 40.0}]
set band        [expr {ceil(max($needed, $floor) / $row) * $row}]
set die_height  [expr {$margin_y + $band + 2 * $part_height + $row_channel}]

# The rows end whole sites inside the die's west and east edges. A
# row-end cell's NWell reaches 0.24 um past the cell, and must then still
# keep the kit's 1.8 um space to a well of another net that a neighbour
# draws up to its own edge.
set well_reach  0.24
set well_space  1.8
set margin_x    [expr {ceil(($well_reach + $well_space) / $site - 1e-6) * $site}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$core_width - $margin_x}] $die_height]

set region [expr {($core_width - 2 * $margin_x) * ($die_height - $margin_y) - $part_area}]
puts [format "floorplan: cells %.0f um2 (scan twins), partitions %d x %.1f x %.1f um, SRAMs %.0f um2" \
    $cell_area $parts $part_width $part_height $sram_area]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2, ratio %.2f, band %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $band]
puts [format "floorplan: utilization %.1f%% of the top's region less SRAMs, %.0f um2%s" \
    [expr {100 * $cell_area / ($region - $sram_area)}] [expr {$region - $sram_area}] \
    [expr {$needed < $floor ? ", band height set by the SRAMs" : ""}]]
