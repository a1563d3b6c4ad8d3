# ===========================================================================
# top_channels.tcl : north row reached over the corridor only
# ===========================================================================

# The column channel and the partitions' edge margins are free of the
# partitions' own obstructions, and the global router led some of the
# north row's buses up them on Metal2 and Metal4 past their capacity.
# Obstructions from the band's top to the north edge keep Metal2 to
# Metal5 there for nothing, so those buses climb to TopMetal1 in the
# band and drop onto their pins in the row channel, which stays open.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tech  [ord::get_db_tech]

set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_CELL)} {
        lappend parts $inst
    }
}
set band_high [$die yMax]
foreach part $parts {
    set band_high [expr {min($band_high, [[$part getBBox] yMin])}]
}

# every partition from just above its port edge, and the column channels
set pin_reach [expr {round(1.5 * $dbu)}]
set boxes {}
foreach part $parts {
    set box [$part getBBox]
    lappend boxes [list [$box xMin] [expr {[$box yMin] + $pin_reach}] [$box xMax] [$box yMax]]
}
foreach part $parts {
    set box [$part getBBox]
    foreach other $parts {
        set next [$other getBBox]
        if {[$next xMin] > [$box xMax] && [$next xMin] - [$box xMax] < 50 * $dbu && [$next yMin] == [$box yMin]} {
            lappend boxes [list [$box xMax] $band_high [$next xMin] [$die yMax]]
        }
    }
}
set boxes [lsort -unique $boxes]

foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    foreach box $boxes {
        odb::dbObstruction_create $block $layer {*}$box
    }
}
puts "channels: [llength $boxes] areas above the band kept off Metal2 to Metal5"
