# ===========================================================================
# gate_centroids.tcl : clock gates moved to the middle of their sinks
# ===========================================================================

# The placer leaves a clock gate between its enable logic and its sinks,
# so the tree behind it starts off centre and its branches grow long. Each
# gate is moved to the centroid of the clock pins that it drives, and the
# tree builder then starts each gated subtree there.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

set gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
set least_move   10.0

# centroid of the sink pins of a net, or an empty list
proc gate_sink_centroid {net} {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $gate_masters {
        if {[string match $pattern $master]} {
            lappend gates $inst
            break
        }
    }
}

# Moves
set moved     0
set distances {}
foreach inst $gates {
    if {[$inst isFixed]} {
        continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set centroid [gate_sink_centroid [$output getNet]]
    if {$centroid eq {}} {
        continue
    }
    lassign $centroid target_x target_y sinks
    lassign [$inst getLocation] x y
    set distance [expr {(abs($target_x - $x) + abs($target_y - $y)) / $dbu}]
    lappend distances $distance
    if {$distance < $least_move} {
        continue
    }
    set width [[$inst getMaster] getWidth]
    set target_x [expr {min(max(round($target_x), [$core xMin]), [$core xMax] - $width)}]
    set target_y [expr {min(max(round($target_y), [$core yMin]), [$core yMax])}]
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    incr moved
}

if {$moved > 0} {
    detailed_placement
}

# Report
set after {}
foreach inst $gates {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set centroid [gate_sink_centroid [$output getNet]]
    if {$centroid eq {}} {
        continue
    }
    lassign $centroid target_x target_y
    lassign [$inst getLocation] x y
    lappend after [expr {(abs($target_x - $x) + abs($target_y - $y)) / $dbu}]
}
if {[llength $after] == 0} {
    puts "clock gates: [llength $gates], none drives a placed sink"
    return
}
set before_sorted [lsort -real $distances]
set after_sorted  [lsort -real $after]
puts [format "clock gates: %d, %d moved to their sinks' centroid; distance before median %.1f max %.1f um, after median %.1f max %.1f um" \
    [llength $gates] $moved \
    [lindex $before_sorted [expr {[llength $before_sorted] / 2}]] [lindex $before_sorted end] \
    [lindex $after_sorted [expr {[llength $after_sorted] / 2}]] [lindex $after_sorted end]]
