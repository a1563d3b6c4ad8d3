# ===========================================================================
# handoff_abstract.tcl : netlist and abstract of a routed level
# ===========================================================================

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# antenna diodes stay in, because the sign-off parasitics hold their pins
write_verilog $::env(HANDOFF_NETLIST)

if {![info exists ::env(HANDOFF_LEF)] || $::env(HANDOFF_LEF) eq ""} {
    exit
}

# ---------------------------------------------------------------------------
# Supply pins over the hard instances
# ---------------------------------------------------------------------------

# The chip feeds every partition at its own TopMetal1 straps, which the
# abstract would otherwise show as blockage only. Each supply pin
# therefore takes the straps of the instances below it on the layers
# where the level's own supply pins lie.
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    dict set supplies [[$bterm getNet] getName] [list $bterm [lsort -unique $layers]]
}

set added 0
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    set transform [$instance getTransform]
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $supplies [$net getName]]} {
            continue
        }
        lassign [dict get $supplies [$net getName]] bterm layers
        set bpin ""
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ni $layers} {
                    continue
                }
                if {$bpin eq ""} {
                    set bpin [odb::dbBPin_create $bterm]
                    $bpin setPlacementStatus FIRM
                }
                set shape [$box getBox]
                $transform apply $shape
                odb::dbBox_create $bpin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                incr added
            }
        }
    }
}
puts "abstract: $added supply shapes of the hard instances added to the pins"

# A level handed to the chip whole blocks every layer it uses over its
# whole area, so that the abstract follows only its pins, supplies and
# size, and a later metal-only change leaves it as it is.
if {[info exists ::env(HANDOFF_LEF_WHOLE)] && $::env(HANDOFF_LEF_WHOLE)} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
} else {
    write_abstract_lef $::env(HANDOFF_LEF)
}
