# ===========================================================================
# check_floorplan.tcl : placed design held to the floorplan and scan targets
# ===========================================================================

set level    $::env(CHECK_LEVEL)
set settings $::env(CHECK_SETTINGS)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# targets by level
set targets {
    acq_subband {
        utilization {51 70}
        top_layer   Metal5
        chains      4
        sides       {south_corridor {sb_* cfg_* ctl_* lag_* scan_* core_clk core_rst_n}}
    }
    acq_top {
        utilization {49 70}
        ratio       {1.8 2.2}
        corridor_use 75
        top_layer   TopMetal1
        chains      8
        sides       {west {l1_* l5_*} east {trk_* cmd_* rpt_*}
                     south {core_clk core_rst_n scan_clk scan_*}}
    }
}
set target [dict get $targets $level]

set strap_pitch  75.6
set strap_vss    18.9
set strap_vdd    56.7
set strap_width  2.2
set fanout_limit 8
set failures 0

proc fail {rule message} {
    global failures
    puts "FAIL $rule: $message"
    incr failures
}

proc pass {rule message} {
    puts "ok   $rule: $message"
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

set config [dict create]
set file [open $settings]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set config $name $value
    }
}
close $file

proc setting {name} {
    global config settings
    if {![dict exists $config $name]} {
        fail settings "$settings does not set $name"
        return ""
    }
    return [dict get $config $name]
}

set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer eq [dict get $target top_layer]} {
    pass layers "signals end on $top_layer"
} else {
    fail layers "MAX_ROUTING_LAYER is $top_layer, the target is [dict get $target top_layer]"
}
if {[setting SCAN_CHAINS] != [dict get $target chains]} {
    fail settings "SCAN_CHAINS is [setting SCAN_CHAINS], the target is [dict get $target chains]"
}
if {"slow" ni [setting CORNERS]} {
    fail settings "CORNERS leaves out the slow corner"
}
lassign [setting MACRO_PLACE_HALO] halo_x halo_y

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# A DEF keeps no core box, and the rows are cut around macros: the core
# is taken as the box around the rows and the macros.
set boxes {}
foreach row [$block getRows] {
    lappend boxes [$row getBBox]
}
foreach inst $macros {
    lappend boxes [$inst getBBox]
}
set core_x0 [$die xMax]
set core_y0 [$die yMax]
set core_x1 [$die xMin]
set core_y1 [$die yMin]
foreach box $boxes {
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
}

# ---------------------------------------------------------------------------
# Placement and utilization
# ---------------------------------------------------------------------------

set unplaced 0
set cell_area 0.0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / ($dbu * $dbu)}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) / ($dbu * $dbu)}]
set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
lassign [dict get $target utilization] low high

if {$unplaced > 0} {
    fail placement "$unplaced cells are not placed"
}
if {$utilization < $low || $utilization > $high} {
    fail utilization [format "%.1f%% of the core beside the macros, outside %d to %d%%" $utilization $low $high]
} else {
    pass utilization [format "%.1f%% of the core beside the macros" $utilization]
}
puts [format "     die %.2f x %.2f um, %.0f um2, ratio %.2f" [expr {[$die dx] / $dbu}] \
    [expr {[$die dy] / $dbu}] [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}] \
    [expr {double([$die dx]) / [$die dy]}]]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Each cluster holds the functions below, its inputs on tie-low cells,
# and lies within spare_reach um of every row location.
set spare_reach 100.0
set cluster_needs {
    sg13g2_inv_*   2  sg13g2_nand2_* 2  sg13g2_nor2_*  2  sg13g2_and2_*  1
    sg13g2_or2_*   1  sg13g2_mux2_*  1  sg13g2_xor2_*  1  sg13g2_a21oi_* 1
    sg13g2_o21ai_* 1  sg13g2_dfrbp_* 1  sg13g2_antennanp 1 sg13g2_tielo 1
}

set clusters [dict create]
set spare_area 0.0
foreach inst $cells {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} {
        continue
    }
    dict lappend clusters $index $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set spare_cells 0
set centres {}
foreach index [lsort -integer [dict keys $clusters]] {
    set members [dict get $clusters $index]
    incr spare_cells [llength $members]
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]

    foreach {pattern count} $cluster_needs {
        set found 0
        foreach inst $members {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                incr found
            }
        }
        if {$found < $count} {
            fail spares "cluster $index holds $found of $count $pattern"
        }
    }

    # every input tied low, no spare fixed in place loose
    foreach inst $members {
        if {![$inst isFixed]} {
            fail spares "[$inst getName] is not fixed in place"
        }
        if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_antennanp}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                fail spares "[$inst getName]/[[$iterm getMTerm] getName] is not held by a tie-low cell"
            }
        }
    }
}

# distance from row locations, every 10 um along every row, to the
# nearest cluster's centre
set farthest 0.0
set farthest_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {int(10 * $dbu)}]} {
        set nearest inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_at [list $x $y]
        }
    }
}
set farthest [expr {$farthest / $dbu}]
set bare_utilization [expr {100 * ($cell_area - $spare_area) / ($core_area - $macro_area)}]

if {[dict size $clusters] == 0} {
    fail spares "no spare cells (spare_*) in the placed design"
} elseif {$farthest > $spare_reach} {
    fail spares [format "a row location at (%.1f, %.1f) um is %.1f um from the nearest cluster, over %.0f um" \
        [expr {[lindex $farthest_at 0] / $dbu}] [expr {[lindex $farthest_at 1] / $dbu}] $farthest $spare_reach]
} else {
    pass spares [format "%d clusters, %d spare cells, every row location within %.1f um of a cluster" \
        [dict size $clusters] $spare_cells $farthest]
}
puts [format "     utilization %.1f%% with the spare cells, %.1f%% without (%.0f um2 of spares)" \
    $utilization $bare_utilization $spare_area]

# ---------------------------------------------------------------------------
# Placement regions apart
# ---------------------------------------------------------------------------

# A cell inside two regions is illegal for the one it does not belong to,
# so no two regions may overlap (touching edges are allowed).
set boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set overlaps {}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $j] name_b bx0 by0 bx1 by1
        if {$name_a ne $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend overlaps [format "%s and %s (%.2f x %.2f um)" $name_a $name_b \
                [expr {(min($ax1, $bx1) - max($ax0, $bx0)) / $dbu}] [expr {(min($ay1, $by1) - max($ay0, $by0)) / $dbu}]]
        }
    }
}
if {[llength $overlaps] > 0} {
    fail regions "[llength $overlaps] pairs of placement regions overlap: [join $overlaps {; }]"
} else {
    pass regions "[llength $boxes] placement region boxes, no two overlap"
}

# ---------------------------------------------------------------------------
# Macros: inside the die, apart, keep-outs clear
# ---------------------------------------------------------------------------

set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail macros "[$inst getName] leaves the die"
    }
    foreach other $macros {
        set next [$other getBBox]
        set dx [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
        set dy [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
        if {$other ne $inst && $dx > 0 && $dy > 0} {
            fail macros "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend halo_boxes [list $inst \
        [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
        [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach halo $halo_boxes {
        lassign $halo macro x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {$intruders < 5} {
                puts "     [$inst getName] lies in the keep-out of [$macro getName]"
            }
            incr intruders
        }
    }
}
if {$intruders > 0} {
    fail keepout "$intruders cells inside the $halo_x x $halo_y um keep-outs"
} else {
    pass keepout "no cell within $halo_x x $halo_y um of [llength $macros] macros"
}

# ---------------------------------------------------------------------------
# Macro orientation and arrangement
# ---------------------------------------------------------------------------

proc by_cell {macros pattern} {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

if {$level eq "acq_subband"} {
    set banks    [by_cell $macros RM_IHPSG13_2P_512x32*]
    set spectrum [by_cell $macros RM_IHPSG13_1P_512x64*]
    if {[llength $banks] != 2 || [llength $spectrum] != 1} {
        fail macros "expected two 2P banks and one 512x64"
    } else {
        set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
        lassign $banks west east
        set spectrum [lindex $spectrum 0]
        set spec_box [$spectrum getBBox]
        set port_x 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] > 0} {
                set port_x [expr {max($port_x, [[[lindex [$bterm getBPins] 0] getBBox] xMax])}]
            }
        }
        set rules [list \
            "banks at R0"                          [expr {[$west getOrient] eq "R0" && [$east getOrient] eq "R0"}] \
            "banks on the north edge"              [expr {$core_y1 - [[$west getBBox] yMax] < 4 * $dbu && $core_y1 - [[$east getBBox] yMax] < 4 * $dbu}] \
            "banks side by side"                   [expr {[[$west getBBox] xMax] <= [[$east getBBox] xMin]}] \
            "512x64 at MX"                         [expr {[$spectrum getOrient] eq "MX"}] \
            "512x64 on the south edge"             [expr {[$spec_box yMin] - $core_y0 < 4 * $dbu}] \
            "512x64 east of the ports"             [expr {[$spec_box xMin] > $port_x}]]
        foreach {rule ok} $rules {
            if {$ok} {
                pass orientation $rule
            } else {
                fail orientation $rule
            }
        }
        puts [format "     strip between the banks and the 512x64 %.2f um, ports' region %.2f um wide" \
            [expr {([[$west getBBox] yMin] - [$spec_box yMax]) / $dbu}] [expr {([$spec_box xMin] - $core_x0) / $dbu}]]

        # The butterfly and the product face the pins of all three macros
        # from the strip, which must hold them below the utilization limit.
        set strip_y0 [$spec_box yMax]
        set strip_y1 [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
        set datapath 0.0
        set datapath_in 0.0
        set strip_cells 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$inst isPlaced]} {
                continue
            }
            set box  [$inst getBBox]
            set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
            set y    [expr {([$box yMin] + [$box yMax]) / 2}]
            set in   [expr {$y > $strip_y0 && $y < $strip_y1}]
            if {[string match {u_butterfly.*} [$inst getName]] || [string match {u_product.*} [$inst getName]]} {
                set datapath [expr {$datapath + $area}]
                if {$in} {
                    set datapath_in [expr {$datapath_in + $area}]
                }
            }
            if {$in && ![string match {*FILL*} [$master getName]] && ![string match {sg13g2_fill*} [$master getName]]} {
                set strip_cells [expr {$strip_cells + $area}]
            }
        }
        set strip_area [expr {double($core_x1 - $core_x0) * ($strip_y1 - $strip_y0) / ($dbu * $dbu)}]
        set strip_use  [expr {100.0 * $strip_cells / $strip_area}]
        set limit      [lindex [dict get $target utilization] 1]
        set message [format "strip %.2f um tall holds %.0f%% of the butterfly and product cells (%.0f of %.0f um2), cells at %.1f%% of the strip" \
            [expr {($strip_y1 - $strip_y0) / $dbu}] [expr {100.0 * $datapath_in / max($datapath, 1.0)}] \
            $datapath_in $datapath $strip_use]
        if {$datapath == 0.0 || $strip_use > $limit} {
            fail strip "$message, limit $limit%"
        } else {
            pass strip $message
        }
    }
} else {
    set parts [by_cell $macros acq_subband]
    set srams [by_cell $macros RM_IHPSG13_1P_512x32*]
    if {[llength $parts] != 4 || [llength $srams] != 4} {
        fail macros "expected four partitions and four 512x32 SRAMs"
    }
    # P0 and P1 west to east in the south row, P2 and P3 north of them
    set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parts]
    set band_high [$die yMax]
    foreach part $parts {
        set band_high [expr {min($band_high, [[$part getBBox] yMin])}]
    }
    foreach part $parts index {0 1 2 3} {
        set box [$part getBBox]
        set origin [expr {[$box xMin] / $dbu}]
        set residue [expr {fmod($origin + 1e-6, $strap_pitch)}]
        set row [expr {$index / 2}]
        set column [expr {$index % 2}]
        if {[$part getOrient] ne "R0"} {
            fail orientation "[$part getName] is not at R0"
        }
        if {$row == 1 && [$box yMax] != [$die yMax]} {
            fail orientation "[$part getName] is not on the north edge"
        }
        if {$row == 0 && [$box yMin] != $band_high} {
            fail orientation "[$part getName] is not in the south row"
        }
        set partner [lindex $parts [expr {$index ^ 2}]]
        if {[[$partner getBBox] xMin] != [$box xMin]} {
            fail orientation "[$part getName] and [$partner getName] do not share a column"
        }
        if {$residue > 0.005 && $strap_pitch - $residue > 0.005} {
            fail straps [format "[$part getName] origin x %.3f um is %.3f um off a multiple of %.1f um" $origin $residue $strap_pitch]
        } else {
            pass straps [format "[$part getName] origin x %.3f um on the strap pitch" $origin]
        }
    }
    foreach {a b side} {0 1 x 2 3 x 0 2 y 1 3 y} {
        set first  [[lindex $parts $a] getBBox]
        set second [[lindex $parts $b] getBBox]
        set channel [expr {($side eq "x" ? [$second xMin] - [$first xMax] : [$second yMin] - [$first yMax]) / $dbu}]
        set text [format "%.2f um in %s between %s and %s" $channel $side [[lindex $parts $a] getName] [[lindex $parts $b] getName]]
        if {$channel < 0 || $channel > 40.0} {
            fail channels $text
        } else {
            pass channels $text
        }
    }

    # outline
    set ratio [expr {double([$die dx]) / [$die dy]}]
    lassign [dict get $target ratio] ratio_low ratio_high
    if {$ratio < $ratio_low || $ratio > $ratio_high} {
        fail ratio [format "die %.2f wide to tall, outside %.1f to %.1f" $ratio $ratio_low $ratio_high]
    } else {
        pass ratio [format "die %.2f wide to tall" $ratio]
    }
    set sram_area 0.0
    foreach sram $srams {
        set sram_area [expr {$sram_area + [[$sram getBBox] getDX] * [[$sram getBBox] getDY] / ($dbu * $dbu)}]
    }
    set band_area [expr {($core_x1 - $core_x0) * ($band_high - $core_y0) / ($dbu * $dbu) - $sram_area}]
    puts [format "     band %.2f um from the core's south edge to the south row, %.1f%% of the band less SRAMs in cells" \
        [expr {($band_high - $core_y0) / $dbu}] [expr {100 * $cell_area / $band_area}]]

    # Corridor over each south-row partition: the top's TopMetal1 tracks
    # left free by the partition's obstructions, against the ports of
    # the partition north of it.
    set tech [ord::get_db_tech]
    set top_metal [$tech findLayer TopMetal1]
    set grid [$block findTrackGrid $top_metal]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
        fail corridor "the layout has no TopMetal1 tracks"
        set track_offset 0.0
        set track_pitch 1e9
    } else {
        lassign [$grid getGridPatternX 0] track_offset track_count track_pitch
        set track_offset [expr {$track_offset / $dbu}]
        set track_pitch [expr {$track_pitch / $dbu}]
    }
    set half_width [expr {[$top_metal getWidth] / (2.0 * $dbu)}]
    set master [[lindex $parts 0] getMaster]
    set blocked {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $top_metal} {
            lappend blocked [list [expr {[$obstruction xMin] / $dbu}] [expr {[$obstruction xMax] / $dbu}]]
        }
    }
    if {[llength $blocked] == 0} {
        fail corridor "the partition's abstract has no TopMetal1 obstruction"
    }
    set wires 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr wires
        }
    }
    foreach index {0 1} {
        set part [lindex $parts $index]
        set origin [expr {[[$part getBBox] xMin] / $dbu}]
        set width [expr {[$master getWidth] / $dbu}]
        set free 0
        set first ""
        set last ""
        for {set x $track_offset} {$x < $origin + $width} {set x [expr {$x + $track_pitch}]} {
            set local [expr {$x - $origin}]
            if {$local - $half_width < 0} {
                continue
            }
            set open 1
            foreach span $blocked {
                lassign $span x0 x1
                if {$local + $half_width > $x0 && $local - $half_width < $x1} {
                    set open 0
                    break
                }
            }
            if {$open} {
                incr free
                if {$first eq ""} {
                    set first $local
                }
                set last $local
            }
        }
        set use [expr {$free > 0 ? 100.0 * $wires / $free : 1e9}]
        set text [format "over %s, %d free TopMetal1 tracks from x %.1f to %.1f um for %d wires of %s, %.0f%% use" \
            [$part getName] $free [expr {$first eq "" ? 0 : $first}] [expr {$last eq "" ? 0 : $last}] $wires \
            [[lindex $parts [expr {$index + 2}]] getName] $use]
        if {$use > [dict get $target corridor_use]} {
            fail corridor $text
        } else {
            pass corridor $text
        }
    }

    # Every other gap between macros that face each other with no macro
    # between them. The SRAMs of a pair stand a channel apart, and the
    # other gaps bound the band, where the top's logic stands.
    foreach inst $macros {
        set box [$inst getBBox]
        foreach other $macros {
            set next [$other getBBox]
            if {$other eq $inst} {
                continue
            }
            set overlap_y [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
            set overlap_x [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
            if {$overlap_y > 0 && [$next xMin] >= [$box xMax]} {
                set gap [expr {[$next xMin] - [$box xMax]}]
                set side x
            } elseif {$overlap_x > 0 && [$next yMin] >= [$box yMax]} {
                set gap [expr {[$next yMin] - [$box yMax]}]
                set side y
            } else {
                continue
            }
            set between 0
            foreach third $macros {
                set mid [$third getBBox]
                if {$third eq $inst || $third eq $other} {
                    continue
                }
                if {$side eq "x" && [$mid xMin] >= [$box xMax] && [$mid xMax] <= [$next xMin] &&
                    [$mid yMax] > max([$box yMin], [$next yMin]) && [$mid yMin] < min([$box yMax], [$next yMax])} {
                    set between 1
                }
                if {$side eq "y" && [$mid yMin] >= [$box yMax] && [$mid yMax] <= [$next yMin] &&
                    [$mid xMax] > max([$box xMin], [$next xMin]) && [$mid xMin] < min([$box xMax], [$next xMax])} {
                    set between 1
                }
            }
            if {$between} {
                continue
            }
            set same [expr {[[$inst getMaster] getName] eq [[$other getMaster] getName]}]
            if {$same && [[$inst getMaster] getName] eq "acq_subband"} {
                continue
            }
            set text [format "%.2f um in %s between %s and %s" [expr {$gap / $dbu}] $side [$inst getName] [$other getName]]
            if {$same && $gap / $dbu <= 40.0} {
                pass channels $text
            } else {
                puts "     band: $text"
            }
        }
    }

    foreach sram $srams {
        if {[$sram getOrient] ne "MX"} {
            fail orientation "[$sram getName] is not at MX"
        } elseif {[[$sram getBBox] yMin] - $core_y0 > 4 * $dbu} {
            fail orientation "[$sram getName] is not on the south edge"
        } else {
            pass orientation "[$sram getName] at MX on the south edge"
        }
    }
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set best ""
    set nearest ""
    foreach {side distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    global config dbu
    if {$best eq "south" && [dict exists $config SUBBAND_CORRIDOR]} {
        lassign [dict get $config SUBBAND_CORRIDOR] corridor_x0 corridor_x1
        if {$x / $dbu > $corridor_x0 && $x / $dbu < $corridor_x1} {
            return [list south south_corridor]
        }
    }
    return [list $best]
}

set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {side patterns} [dict get $target sides] {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    incr counted
    if {[llength [$bterm getBPins]] == 0} {
        fail pins "$name has no pin"
        incr misplaced
    } elseif {$wanted eq ""} {
        fail pins "$name belongs to no interface"
        incr misplaced
    } elseif {$wanted ni [pin_side $bterm]} {
        if {$misplaced < 5} {
            puts "     $name is on the [lindex [pin_side $bterm] end] side, not $wanted"
        }
        incr misplaced
    }
}
if {$misplaced > 0} {
    fail pins "$misplaced of $counted ports off their side"
} else {
    pass pins "$counted ports on their interface's side"
}

# ---------------------------------------------------------------------------
# Power straps on TopMetal1
# ---------------------------------------------------------------------------

foreach {net_name residue} [list VSS $strap_vss VDD $strap_vdd] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail straps "no $net_name net"
        continue
    }
    set on_grid {}
    set off_grid 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} {
                continue
            }
            set centre [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}]
            set offset [expr {fmod($centre - $residue + 1000 * $strap_pitch, $strap_pitch)}]
            set width [expr {[$box getDX] / $dbu}]
            if {(($offset < 0.005) || ($strap_pitch - $offset < 0.005)) && abs($width - $strap_width) < 0.005} {
                lappend on_grid [expr {round($centre * 1000)}]
            } else {
                incr off_grid
            }
        }
    }
    set on_grid [lsort -unique -integer $on_grid]
    set expected [expr {int(floor(($core_x1 / $dbu - $residue) / $strap_pitch)) -
                        int(ceil(($core_x0 / $dbu - $residue) / $strap_pitch)) + 1}]
    if {[llength $on_grid] < $expected} {
        fail straps "$net_name has [llength $on_grid] of $expected TopMetal1 straps at $residue um + n x $strap_pitch um"
    } else {
        pass straps "$net_name has [llength $on_grid] TopMetal1 straps of $strap_width um at $residue um + n x $strap_pitch um"
    }
    if {$off_grid > 0} {
        puts "     $net_name also has $off_grid TopMetal1 shapes off that grid"
    }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Sinks reached from a net through buffers and inverters, with the
# number of inversions on the way: the next stage of a chain.
proc scan_sinks {net} {
    set sinks {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        lassign $current current inverted
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName] {} $inverted]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdfrbp* $cell] && $pin eq "SCD"} {
                lappend sinks [list flop $inst {} $inverted]
            } elseif {[string match sg13g2_dllrq* $cell] && $pin eq "D"} {
                lappend sinks [list lockup $inst {} $inverted]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend sinks [list block $inst $pin $inverted]
            } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
                set output [expr {[string match sg13g2_buf_* $cell] ? "X" : "Y"}]
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend nets [list $next [expr {$inverted ^ ($output eq "Y")}]]
                }
            }
        }
    }
    return $sinks
}

set scan_flops 0
set clock_gates 0
foreach inst $cells {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $cell]} {
        incr scan_flops
    } elseif {[$inst findITerm SCE] ne "NULL"} {
        incr clock_gates
    }
}

set chains [dict get $target chains]
set lengths {}
set chained 0
set no_end [setting SCAN_NO_CHAIN_END]
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail scan "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$port getNet]
    set length 0
    set lockups 0
    set blocks 0
    set last ""
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            fail scan "chain $chain forks or stops after $length flops ([llength $sinks] next stages)"
            break
        }
        lassign [lindex $sinks 0] kind object pin inverted
        if {$inverted} {
            fail scan "chain $chain inverts after $length flops"
        }
        if {$kind eq "port"} {
            set end $object
            break
        } elseif {$kind eq "flop"} {
            incr length
            set last $object
            set net [[$object findITerm Q] getNet]
        } elseif {$kind eq "lockup"} {
            incr lockups
            set net [[$object findITerm Q] getNet]
        } else {
            incr blocks
            regsub {scan_in} $pin scan_out out_pin
            set net [[$object findITerm $out_pin] getNet]
        }
        if {$net eq "NULL"} {
            fail scan "chain $chain is open after $length flops"
            break
        }
    }
    incr chained $length
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]" && $end ne "scan_out\\\[$chain\\\]"} {
        fail scan "chain $chain ends at '$end'"
    }
    if {$last ne "" && [string match $no_end [$last getName]]} {
        fail scan "chain $chain ends on a synchronizer's first stage, [$last getName]"
    }
    puts "     chain $chain: $length flops, $lockups lockup latches, $blocks block chains"
}
if {[llength $lengths] == $chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$chained != $scan_flops} {
        fail scan "$chained of $scan_flops scan flops are on the chains"
    } elseif {$spread > 1 + [tcl::mathfunc::max {*}$lengths] / 100} {
        fail scan "chain lengths $lengths differ by $spread"
    } else {
        pass scan "$chains chains of $lengths flops hold all $scan_flops scan flops"
    }
}

# scan enable buffered to the fanout limit
set worst 0
set enables 0
set gated 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set fanout 0
    foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $cell]} {
            lappend nets [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $cell]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            if {[string match sg13g2_sdfrbp* $cell]} {
                incr enables
            } else {
                incr gated
            }
        }
    }
    set worst [expr {max($worst, $fanout)}]
}
if {$worst > $fanout_limit} {
    fail scan_en "a net of the scan_en tree has $worst loads, over $fanout_limit"
} elseif {$enables != $scan_flops} {
    fail scan_en "the scan_en tree reaches $enables of $scan_flops scan enables"
} elseif {$gated != $clock_gates} {
    fail scan_en "the scan_en tree reaches $gated of $clock_gates clock gates' test enables"
} else {
    pass scan_en "scan_en tree reaches all $enables flops and $gated clock gates, at most $worst loads a net"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan $level: FAIL ($failures)"
    exit 1
}
puts "check_floorplan $level: PASS"
