# ===========================================================================
# timing.tcl : wire parasitics and on-chip variation
# ===========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# 5% OCV, as sign-off applies it
set_timing_derate -early 0.95
set_timing_derate -late 1.05
