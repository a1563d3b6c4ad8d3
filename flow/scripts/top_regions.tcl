# ===========================================================================
# top_regions.tcl : top units held to their places in the band
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set width [expr {[$die xMax] / double($dbu)}]

# band from the core's south edge to the partitions
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
        lappend parts $inst
    }
}
set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parts]
set band_low  [expr {[$core yMin] / double($dbu)}]
set band_high [expr {[$die yMax] / double($dbu)}]
foreach part $parts {
    set band_high [expr {min($band_high, [[$part getBBox] yMin] / double($dbu))}]
}

# top of the SRAM read capture strips (sram_capture.tcl), which stand on
# the pin edges of the accumulator's SRAMs at MX along the south edge
set capture_top $band_low
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [$inst getOrient] eq "MX"} {
        set capture_top [expr {max($capture_top, [[$inst getBBox] yMax] / double($dbu) + $::env(SRAM_CAPTURE_DEPTH))}]
    }
}
set track_low  [expr {max($band_high - 120, $capture_top)}]
set track_high [expr {$band_high - 80}]

# The lanes and their FIFOs sit at the west end by the lane pins, low
# enough that the lane trees stay short (their data must reach the
# capture flops within 0.8 ns of the clock), and the port registers at
# the east end. Each region also keeps every other
# cell out, so they are drawn only as large as their cells need. The
# tracking relays stand between the capture strips on the accumulator's
# SRAMs and the relays of the north row, since a cell inside two regions
# breaks the legality check.
set units [list \
    lanes      {u_l1_capture.* u_l1_fifo.* u_l5_capture.* u_l5_fifo.*} \
               0 150 $band_low [expr {$band_low + 130}] \
    east_port  {u_track_path.u_port.* u_report_link.*} \
               [expr {$width - 100}] $width $band_low $band_high \
    track_west {u_track_path.u_relay_west.*} \
               [expr {$width / 3 - 40}] [expr {$width / 3 + 40}] $track_low $track_high \
    track_east {u_track_path.u_relay_east.*} \
               [expr {2 * $width / 3 - 40}] [expr {2 * $width / 3 + 40}] $track_low $track_high]

# Each partition's relay registers stand in the band below its column's
# ports, the south row's at the band's north edge and the north row's
# just below them. The names hold escaped brackets, which the pattern
# must match as they stand.
lassign $::env(SUBBAND_CORRIDOR) corridor_x0 corridor_x1
set index 0
foreach part $parts {
    set box [$part getBBox]
    set x0 [expr {[$box xMin] / double($dbu) + $corridor_x0}]
    set x1 [expr {[$box xMin] / double($dbu) + $corridor_x1 - 50}]
    set pattern "[string map {\\ \\\\ [ \\[ ] \\]} "g_relay\\\[$index\\\]."]*"
    set north [expr {[$box yMin] / double($dbu) > $band_high + 1}]
    set y1 [expr {$band_high - 40 * $north}]
    lappend units relay_$index [list $pattern] $x0 $x1 [expr {$y1 - 40}] $y1
    incr index
}

foreach {name patterns x0 x1 y0 y1} $units {
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    if {[llength $members] == 0} {
        error "top_regions: no cell matches $patterns"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "regions: %-10s %5d cells in x %7.1f to %7.1f um, y %6.1f to %6.1f um" \
        $name [llength $members] $x0 $x1 $y0 $y1]
}
# Clock muxes whole
# The tree builder cloned each lane clock mux three times to meet the
# clock-path slew limit, which left the lane clock ports driving four
# cells with no buffer between. Its buffers below the mux serve instead.
foreach inst [$block getInsts] {
    if {[string match u_clock_reset.*_clock_mux.u_cell [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

source $::env(FLOW_SCRIPTS)/top_channels.tcl
