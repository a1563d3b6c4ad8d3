# ===========================================================================
# top_antennas.tcl : diodes where nets cross a partition's edge
# ===========================================================================

# The partition's abstract has no antenna figures, so the router cannot
# see the gate area behind its inputs or the gates its outputs drive. A
# diode goes beside each partition input and beside each gate that a
# partition output drives.
set db     [ord::get_db]
set block  [ord::get_db_block]
set diode  [$db findMaster sg13g2_antennanp]
set count  0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_CELL)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set targets [list $iterm]
        } else {
            set targets {}
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    lappend targets $sink
                }
            }
        }
        foreach target $targets {
            set cell [odb::dbInst_create $block $diode "partition_antenna_$count"]
            [$cell findITerm A] connect $net
            lassign [$target getAvgXY] found x y
            if {!$found} {
                lassign [[$target getInst] getLocation] x y
            }
            $cell setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
            $cell setPlacementStatus PLACED
            incr count
        }
    }
}

global_connect
detailed_placement
puts "partition antennas: $count diodes"
