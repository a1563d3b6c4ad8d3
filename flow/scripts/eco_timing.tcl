# ===========================================================================
# eco_timing.tcl : routed timing against one mode of sign-off's constraints
# ===========================================================================

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_ODB)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

puts [format "mode %s setup %.3f hold %.3f" $::env(ECO_MODE) \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
