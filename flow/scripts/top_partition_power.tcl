# ===========================================================================
# top_partition_power.tcl : top straps joined to the partitions' straps
# ===========================================================================

# The grid stops the top's straps at each partition's edge. A short
# TopMetal1 piece on every partition strap, from the band into the
# partition, joins the two by overlap.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# A north-row partition's pieces cross the row channel and end inside
# the partition south of it, whose straps stand on the same lines.
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
        lappend parts $inst
    }
}
set pieces 0
foreach inst $parts {
    set edge [[$inst getBBox] yMin]
    set reach [expr {round(($halo_y + 2.0) * $dbu)}]
    foreach other $parts {
        set below [$other getBBox]
        if {[$below xMin] == [[$inst getBBox] xMin] && [$below yMax] <= $edge && $edge - [$below yMax] < 50 * $dbu} {
            set reach [expr {$edge - [$below yMax] + 2 * $dbu}]
        }
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set swire [lindex [$net getSWires] 0]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $transform apply $rect
                if {[$rect yMin] - $edge > $dbu} {
                    continue
                }
                odb::dbSBox_create $swire $layer [$rect xMin] [expr {$edge - $reach}] \
                    [$rect xMax] [expr {$edge + 2 * $dbu}] STRIPE
                incr pieces
            }
        }
    }
}
puts "partition power: $pieces TopMetal1 pieces join the partitions' straps"
