# ===========================================================================
# cts_repair.tcl : port budgets on the built tree, then repair
# ===========================================================================

# The port delays count from the mean arrival of the tree, which the SDC
# reads only once the tree exists, so it is read again here before the
# repair. The flow has dropped SDC_FILE by now: FLOW_SDC names it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock buffers
source [file join [file dirname [info script]] clock_slew_repair.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
