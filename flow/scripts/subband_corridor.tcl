# ===========================================================================
# subband_corridor.tcl : Metal5 kept free of signals under the corridor
# ===========================================================================

# The top's TopMetal1 wires over the corridor couple to the partition's
# wires below, which neither level's extraction sees. An obstruction
# keeps the partition's signals off Metal5 there, so that they lie at
# least one layer further down. The SRAM straps on Metal5 stay.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign $::env(SUBBAND_CORRIDOR) corridor_x0 corridor_x1

set layer [[ord::get_db_tech] findLayer Metal5]
odb::dbObstruction_create $block $layer \
    [expr {max([$die xMin], round($corridor_x0 * $dbu))}] [$die yMin] \
    [expr {min([$die xMax], round($corridor_x1 * $dbu))}] [$die yMax]
puts [format "corridor: Metal5 kept free of signals from x %.1f to %.1f um" $corridor_x0 $corridor_x1]
