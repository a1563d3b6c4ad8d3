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

# Sizing on the parasitics at hand, so that every net keeps them; for the
# corridor coupling bound, which the stage reads in before the call
proc eco_size_cells {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence size -skip_size_down
}

# The first call opens an incremental session, before the edits; the
# second places the changed cells, routes their nets in detail, extracts
# them and closes the session.
proc eco_edits_begin {} {
    follow_edits
}

proc eco_edits_finish {} {
    set result [follow_edits -detailed \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                          -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0]]
    global_route -end_incremental
    return $result
}

