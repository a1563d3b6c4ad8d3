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
set band_high [expr {[[[lindex $parts 0] getBBox] yMin] / double($dbu)}]

# The lanes and their FIFOs sit at the west end by the lane pins and the
# port registers at the east end. Each region also keeps every other
# cell out, so they are drawn only as large as their cells need.
set units [list \
    lanes      {u_l1_capture.* u_l1_fifo.* u_l5_capture.* u_l5_fifo.*} \
               0 150 $band_low $band_high \
    east_port  {u_track_path.u_port.* u_report_link.*} \
               [expr {$width - 100}] $width $band_low $band_high]

# Each partition's relay registers stand in the band below its ports.
# The tracking relays join the strips of P1 and P2, which lie at about
# a third and two thirds of the width. The names hold escaped brackets,
# which the pattern must match as they stand.
set track_relays {1 u_track_path.u_relay_west.* 2 u_track_path.u_relay_east.*}
set index 0
foreach part $parts {
    set box [$part getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set patterns [list "[string map {\\ \\\\ [ \\[ ] \\]} "g_relay\\\[$index\\\]."]*"]
    if {[dict exists $track_relays $index]} {
        lappend patterns [dict get $track_relays $index]
    }
    lappend units relay_$index $patterns \
        [expr {$middle - 220}] [expr {$middle + 220}] [expr {$band_high - 70}] $band_high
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
