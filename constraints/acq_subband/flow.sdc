# ===========================================================================
# flow.sdc : acq_subband constraints for synthesis and layout
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Hold scan_mode low but leave scan_en free, so that the scan paths get
# hold repair at the functional clock. Sign-off times shift as its own mode.
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 8.5747 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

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
# Partition ports
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set partition_inputs  [get_ports {core_rst_n sb_* cfg_valid cfg_kind cfg_addr* cfg_data* ctl_valid ctl_op* ctl_doppler*}]
set partition_outputs [get_ports {cfg_ready ctl_ready ctl_busy ctl_block_ready lag_*}]

set_input_delay  {*}$core_outside -max 4.3 $partition_inputs
set_input_delay  {*}$core_outside -min 0.0 $partition_inputs
set_output_delay {*}$core_outside -max 4.3 $partition_outputs
set_output_delay {*}$core_outside -min 0.0 $partition_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in*}]

set_input_delay  {*}$core_outside -max 4.3 $scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 4.3 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
