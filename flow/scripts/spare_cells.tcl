# ===========================================================================
# spare_cells.tcl : spare cell clusters over the standard-cell rows
# ===========================================================================

# The flow sources this inside a procedure, and the procedures below
# share these.
global rows row_height cluster_width spacing reach keepouts centres sites

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set reach   [expr {$::env(SPARE_REACH) * $dbu}]
set spacing [expr {$::env(SPARE_SPACING) * $dbu}]

# A cluster is two rows of cells. Each tie-low cell holds the inputs of
# the cells that follow it in its row, at most eight, the fanout limit.
set layout {
    {tie inv inv nand2 nand2 nor2 tie nor2 and2 or2 xor2}
    {tie mux2 a21oi tie o21ai flop diode}
}
set masters {
    tie   sg13g2_tielo
    inv   sg13g2_inv_2
    nand2 sg13g2_nand2_2
    nor2  sg13g2_nor2_2
    and2  sg13g2_and2_2
    or2   sg13g2_or2_1
    xor2  sg13g2_xor2_1
    mux2  sg13g2_mux2_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    flop  sg13g2_dfrbp_1
    diode sg13g2_antennanp
}
set row_width {}
foreach cells $layout {
    set width 0
    foreach function $cells {
        incr width [[$db findMaster [dict get $masters $function]] getWidth]
    }
    lappend row_width $width
}
set cluster_width [tcl::mathfunc::max {*}$row_width]

# ---------------------------------------------------------------------------
# Rows and keep-outs
# ---------------------------------------------------------------------------

# rows by their lower edge: x0 x1 site_width orientation
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# fixed cells and hard blockages take their sites
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::keepouts {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# row segment at height y that holds [x0, x1], or {}
proc row_at {y x0 x1} {
    if {![dict exists $::rows $y]} {
        return {}
    }
    foreach segment [dict get $::rows $y] {
        lassign $segment r0 r1
        if {$r0 <= $x0 && $x1 <= $r1} {
            return $segment
        }
    }
    return {}
}

# ---------------------------------------------------------------------------
# Cluster sites
# ---------------------------------------------------------------------------

# The legal two-row site nearest a point, searched outward over the rows:
# lower-left corner on the site grid, both rows present, no keep-out.
proc nearest_site {x y} {
    global rows row_height cluster_width spacing
    set order {}
    foreach row_y [dict keys $rows] {
        lappend order [list [expr {abs($row_y + $row_height - $y)}] $row_y]
    }
    set best {}
    set best_distance inf
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry dy row_y
        if {$dy > $spacing || $dy >= $best_distance} {
            break
        }
        foreach segment [dict get $rows $row_y] {
            lassign $segment r0 r1 site
            if {$r1 - $r0 < $cluster_width} {
                continue
            }
            set left [expr {$x - $cluster_width / 2}]
            set left [expr {max($r0, min($left, $r1 - $cluster_width))}]
            set left [expr {$r0 + (($left - $r0) / $site) * $site}]
            set found 0
            for {set step 0} {$step < 40 && !$found} {incr step} {
                foreach sign {1 -1} {
                    set x0 [expr {$left + $sign * $step * 10 * $site}]
                    set x1 [expr {$x0 + $cluster_width}]
                    if {$x0 < $r0 || $x1 > $r1} {
                        continue
                    }
                    if {[row_at [expr {$row_y + $row_height}] $x0 $x1] eq {}} {
                        continue
                    }
                    if {[overlaps $x0 $row_y $x1 [expr {$row_y + 2 * $row_height}]]} {
                        continue
                    }
                    set distance [expr {hypot($x0 + $cluster_width / 2 - $x, $dy)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $x0 $row_y]
                    }
                    set found 1
                    break
                }
            }
        }
    }
    return $best
}

# row locations to cover, every 10 um along every row
set samples {}
foreach row_y [lsort -integer [dict keys $rows]] {
    foreach segment [dict get $rows $row_y] {
        lassign $segment r0 r1
        for {set x $r0} {$x <= $r1} {incr x [expr {10 * $dbu}]} {
            lappend samples [list $x [expr {$row_y + $row_height / 2}]]
        }
    }
}

set centres {}
proc covered {x y} {
    foreach centre $::centres {
        lassign $centre cx cy
        if {hypot($x - $cx, $y - $cy) <= $::reach} {
            return 1
        }
    }
    return 0
}

# a cluster at the nearest legal site, if that lies within a distance
proc add_cluster {x y within} {
    set site [nearest_site $x $y]
    if {$site eq {}} {
        return 0
    }
    lassign $site x0 y0
    set cx [expr {$x0 + $::cluster_width / 2}]
    set cy [expr {$y0 + $::row_height}]
    if {hypot($cx - $x, $cy - $y) > $within} {
        return 0
    }
    lappend ::sites $site
    lappend ::centres [list $cx $cy]
    lappend ::keepouts [list $x0 $y0 [expr {$x0 + $::cluster_width}] [expr {$y0 + 2 * $::row_height}]]
    return 1
}

# Triangular lattice over the core, each point moved to its nearest
# legal site; points with no row near them are dropped.
set sites {}
set core [$block getCoreArea]
set pitch_y [expr {round($spacing * sqrt(3) / 2)}]
set line 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    set shift [expr {($line % 2) * $spacing / 2}]
    for {set x [expr {[$core xMin] + $spacing / 4 + $shift}]} {$x < [$core xMax]} {incr x $spacing} {
        set near 0
        foreach sample $samples {
            lassign $sample sx sy
            if {abs($sx - $x) <= $spacing / 2 && abs($sy - $y) <= $pitch_y / 2} {
                set near 1
                break
            }
        }
        if {$near} {
            add_cluster $x $y [expr {$spacing / 2}]
        }
    }
    incr line
}

# Row locations the lattice left uncovered get a cluster of their own.
foreach sample $samples {
    lassign $sample sx sy
    if {![covered $sx $sy]} {
        add_cluster $sx $sy $reach
    }
}

# ---------------------------------------------------------------------------
# Cells and ties
# ---------------------------------------------------------------------------

set index 0
set cells 0
foreach site $sites {
    lassign $site x0 y0
    set used [dict create]
    set tie_net NULL
    foreach cells_of_row $layout line {0 1} {
        set x $x0
        set y [expr {$y0 + $line * $row_height}]
        set orient [lindex [lindex [dict get $rows $y] 0] 3]
        foreach segment [dict get $rows $y] {
            lassign $segment r0 r1 site_width row_orient
            if {$r0 <= $x && $x < $r1} {
                set orient $row_orient
            }
        }
        foreach function $cells_of_row {
            dict incr used $function
            set number [dict get $used $function]
            set master [$db findMaster [dict get $masters $function]]
            set name spare_${index}_${function}_$number
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            incr cells

            if {$function eq "tie"} {
                set tie_net [odb::dbNet_create $block ${name}_low]
                [$inst findITerm L_LO] connect $tie_net
                continue
            }
            if {$function eq "diode"} {
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
        }
    }
    incr index
}
global_connect

# The tree builder stops at a dont_touch flop, so the spare flop is left
# free. Its clock and reset are tied, so no tree reaches it.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match spare_*_flop_* $name]} {
        set_dont_touch [get_cells $name]
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

set farthest 0.0
foreach sample $samples {
    lassign $sample sx sy
    set nearest inf
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($sx - $cx, $sy - $cy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
puts [format "spare cells: %d clusters, %d cells, farthest row location %.1f um from a cluster" \
    [llength $sites] $cells [expr {$farthest / $dbu}]]
