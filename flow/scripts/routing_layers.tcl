# ===========================================================================
# routing_layers.tcl : signal layers and global route capacity
# ===========================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access, so it is derated hardest to keep
# detailed routing from crowding there. A level may set its own figure
# for a layer (ROUTE_ADJUST_Metal2 and so on).
foreach {layer adjustment} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15} {
    if {[info exists ::env(ROUTE_ADJUST_$layer)]} {
        set adjustment $::env(ROUTE_ADJUST_$layer)
    }
    set_global_routing_layer_adjustment $layer $adjustment
}

if {$::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
    set_global_routing_layer_adjustment TopMetal1 0.15
}

# Under the corridor no signal uses Metal5, so Metal3 carries every
# horizontal net there and is derated as on a stack without Metal5.
# The region's adjustment cuts what the layer's leaves, so the layer
# takes the corridor's figure and the rest of the die is cut further.
if {[info exists ::env(SUBBAND_CORRIDOR)]} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set die   [$block getDieArea]
    set die_x0 [expr {[$die xMin] / $dbu}]
    set die_y0 [expr {[$die yMin] / $dbu}]
    set die_x1 [expr {[$die xMax] / $dbu}]
    set die_y1 [expr {[$die yMax] / $dbu}]
    lassign $::env(SUBBAND_CORRIDOR) corridor_x0 corridor_x1
    set inside  $::env(SUBBAND_CORRIDOR_METAL3)
    set outside [expr {1 - (1 - $::env(ROUTE_ADJUST_Metal3)) / (1 - $inside)}]
    set_global_routing_layer_adjustment Metal3 $inside
    foreach {x0 x1} [list $die_x0 $corridor_x0 $corridor_x1 $die_x1] {
        if {$x1 - $x0 > 1.0} {
            set_global_routing_region_adjustment [list [expr {max($x0, $die_x0)}] $die_y0 [expr {min($x1, $die_x1)}] $die_y1] \
                -layer Metal3 -adjustment $outside
        }
    }
}
