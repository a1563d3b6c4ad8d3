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
        sides       {south_middle {sb_* cfg_* ctl_* lag_* scan_* core_clk core_rst_n}}
    }
    acq_top {
        utilization {49 70}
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
        set banks [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $banks]
        lassign $banks upper lower
        set spectrum [lindex $spectrum 0]
        set rules [list \
            "upper bank at R0"           [expr {[$upper getOrient] eq "R0"}] \
            "lower bank at MX"           [expr {[$lower getOrient] eq "MX"}] \
            "512x64 at R0"               [expr {[$spectrum getOrient] eq "R0"}] \
            "512x64 above the banks"     [expr {[[$spectrum getBBox] yMin] >= [[$upper getBBox] yMax]}] \
            "512x64 at the north edge"   [expr {$core_y1 - [[$spectrum getBBox] yMax] < 4 * $dbu}]]
        set side_west [expr {([[$upper getBBox] xMin] - $core_x0) / $dbu}]
        set side_east [expr {($core_x1 - [[$upper getBBox] xMax]) / $dbu}]
        lappend rules "53 um beyond the halos beside the banks" [expr {min($side_west, $side_east) - $halo_x >= 52.5}]
        foreach {rule ok} $rules {
            if {$ok} {
                pass orientation $rule
            } else {
                fail orientation $rule
            }
        }
        puts [format "     channels beside the banks: %.2f and %.2f um" $side_west $side_east]
    }
} else {
    set parts [by_cell $macros acq_subband]
    set srams [by_cell $macros RM_IHPSG13_1P_512x32*]
    if {[llength $parts] != 4 || [llength $srams] != 4} {
        fail macros "expected four partitions and four 512x32 SRAMs"
    }
    set parts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $parts]
    set previous ""
    foreach part $parts {
        set box [$part getBBox]
        set origin [expr {[$box xMin] / $dbu}]
        set residue [expr {fmod($origin + 1e-6, $strap_pitch)}]
        if {[$part getOrient] ne "R0"} {
            fail orientation "[$part getName] is not at R0"
        }
        if {[$box yMax] != [$die yMax]} {
            fail orientation "[$part getName] is not on the north edge"
        }
        if {$residue > 0.005 && $strap_pitch - $residue > 0.005} {
            fail straps [format "[$part getName] origin x %.3f um is %.3f um off a multiple of %.1f um" $origin $residue $strap_pitch]
        } else {
            pass straps [format "[$part getName] origin x %.3f um on the strap pitch" $origin]
        }
        if {$previous ne ""} {
            set channel [expr {([$box xMin] - [[$previous getBBox] xMax]) / $dbu}]
            if {$channel > 40.0} {
                fail channels [format "%.2f um between [$previous getName] and [$part getName]" $channel]
            } else {
                pass channels [format "%.2f um between [$previous getName] and [$part getName]" $channel]
            }
        }
        set previous $part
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
    if {$best eq "south" && abs($x - ([$die xMin] + [$die xMax]) / 2) < [$die dx] / 6} {
        return [list south south_middle]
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
