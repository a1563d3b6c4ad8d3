# ===========================================================================
# func.sdc : acq_subband constraints in functional mode
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Hold the test controls low, so that the chains stand still and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Every port is registered at the pins, and the top reaches them from relay
# registers in its band over about 1 mm of wire, so each side gets about
# half the period.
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

# In function the chains stand still, but the scan inputs still reach the
# first flop of each chain and the scan outputs show the last. They are
# timed like the other ports to leave no endpoint open.
set_input_delay  {*}$core_outside -max 4.3 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4.3 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
