# ===========================================================================
# shift.sdc : acq_subband constraints in scan shift mode
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Hold the test controls high, so that the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# scan_clk
# ---------------------------------------------------------------------------

# The top's clock mux passes scan_clk into the core_clk port.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Clock-tree transition
# ---------------------------------------------------------------------------

set_max_transition -clock_path 0.30 [all_clocks]

# ---------------------------------------------------------------------------
# Variation, drivers and loads
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0.0  [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0  [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Partition ports
# ---------------------------------------------------------------------------

set partition_inputs  [get_ports {core_rst_n sb_* cfg_valid cfg_kind cfg_addr* cfg_data* ctl_valid ctl_op* ctl_doppler*}]
set partition_outputs [get_ports {cfg_ready ctl_ready ctl_busy ctl_block_ready lag_*}]

set_input_delay  {*}$scan_outside -max 10.0 $partition_inputs
set_input_delay  {*}$scan_outside -min 0.0  $partition_inputs
set_output_delay {*}$scan_outside -max 10.0 $partition_outputs
set_output_delay {*}$scan_outside -min 0.0  $partition_outputs
