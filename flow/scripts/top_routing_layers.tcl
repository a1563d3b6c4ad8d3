# ===========================================================================
# top_routing_layers.tcl : top signal layers and global route capacity
# ===========================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The routed partitions block Metal2 to Metal5 over most of their area,
# so every bus between the partitions, the stitch and the analysis bank
# runs east and west in the band. Metal3 and Metal5 carry it, and are
# derated less than inside the partition to hold that traffic.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    $::env(TOP_METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    $::env(TOP_METAL5_ADJUSTMENT)

# TopMetal1 carries the north row's buses over the south row in straight
# runs on their own tracks, and a derate would leave fewer tracks than
# wires in parts of the corridor.
set_global_routing_layer_adjustment TopMetal1 $::env(TOP_METAL6_ADJUSTMENT)
