# ===========================================================================
# metal_eco_route.tcl : scratch routing of a metal-only ECO
# ===========================================================================

set_thread_count $::env(METAL_ECO_THREADS)
foreach lef $::env(METAL_ECO_LEFS) {
    read_lef $lef
}

# The scratch DEF holds every other net as special wiring, so that the
# router sees it as fixed metal and moves none of it.
read_def $::env(METAL_ECO_SCRATCH)

# ---------------------------------------------------------------------------
# Routing on the lower layers
# ---------------------------------------------------------------------------

# A routed net with kept wiring above the top layer would fall apart
# into pieces that the router joins again across the die, so the edits
# add pins only to nets that stay below it.
set bottom $::env(METAL_ECO_BOTTOM_LAYER)
set top    $::env(METAL_ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -allow_congestion
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(METAL_ECO_WORK)/route_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Checks of the new wiring
# ---------------------------------------------------------------------------

drt::check_drc -output_file $::env(METAL_ECO_WORK)/check_drc.rpt

write_def $::env(METAL_ECO_ROUTED)
