# ===========================================================================
# route_antennas.tcl : antenna repair on the global routes
# ===========================================================================

repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
