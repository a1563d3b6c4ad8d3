# ===========================================================================
# views.sdc : acq_subband constraints for its timing views
# ===========================================================================

# The views carry no driving cell and no derate, because the top adds its
# own to every arc of the partition.

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Hold scan_mode low but leave scan_en free, so that the views keep the
# arcs of the scan inputs, which the top's shift mode times.
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 8.5747 [get_ports core_clk]
