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
