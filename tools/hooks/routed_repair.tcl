# ===========================================================================
# routed_repair.tcl : the router's repair on routed, extracted wires
# ===========================================================================

# extraction of the routed wires, handed straight to the timer
proc eco_extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repair rounds of the router's own, each one routed and extracted
# again, with bad rounds taken back. Antennas that a round brings are
# repaired inside it.
proc eco_repair {rules setup_margin hold_margin} {
    repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                          -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0]
}
