# ===========================================================================
# func.sdc : acq_top constraints in functional mode
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Hold the test controls low, so that the three clock muxes pass the
# functional clocks and the chains stand still.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 8.5747 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ---------------------------------------------------------------------------
# l1_fclk and l5_fclk
# ---------------------------------------------------------------------------

create_clock -name l1_fclk -period 25.7241 [get_ports l1_fclk]
create_clock -name l5_fclk -period 25.7241 [get_ports l5_fclk]
set_clock_uncertainty -setup 0.5  [get_clocks {l1_fclk l5_fclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {l1_fclk l5_fclk}]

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
# West lanes
# ---------------------------------------------------------------------------

# both edges at the pins
set_input_delay -clock l1_fclk             -max 9.862            [get_ports l1_data*]
set_input_delay -clock l1_fclk             -min 3.0              [get_ports l1_data*]
set_input_delay -clock l1_fclk -clock_fall -max 9.862 -add_delay [get_ports l1_data*]
set_input_delay -clock l1_fclk -clock_fall -min 3.0   -add_delay [get_ports l1_data*]

set_input_delay -clock l5_fclk             -max 9.862            [get_ports l5_data*]
set_input_delay -clock l5_fclk             -min 3.0              [get_ports l5_data*]
set_input_delay -clock l5_fclk -clock_fall -max 9.862 -add_delay [get_ports l5_data*]
set_input_delay -clock l5_fclk -clock_fall -min 3.0   -add_delay [get_ports l5_data*]

# ---------------------------------------------------------------------------
# East tracking port
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set_output_delay {*}$core_outside -max 3.7 [get_ports trk_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports trk_*]

# ---------------------------------------------------------------------------
# East command and report links
# ---------------------------------------------------------------------------

set link_inputs  [get_ports {cmd_data* cmd_valid rpt_ready}]
set link_outputs [get_ports {cmd_ready rpt_data* rpt_valid}]

set_input_delay  {*}$core_outside -max 4.1 $link_inputs
set_input_delay  {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 4.1 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Each reset is asserted asynchronously and reaches only reset
# synchronizers, so it is bounded within one core_clk period instead of
# being timed against a clock.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {core_rst_n l1_rst_n l5_rst_n}]
set_false_path -hold                    -from [get_ports {core_rst_n l1_rst_n l5_rst_n}]

# ---------------------------------------------------------------------------
# Lane crossings
# ---------------------------------------------------------------------------

# The lane FIFO write pointers enter core_clk as Gray code through two-flop
# synchronizers, and a FIFO word is read only after its pointer has passed
# them. Bound both to one core_clk period, so that no pointer bit or word
# arrives a cycle behind the others.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks l1_fclk] -to [get_clocks core_clk]
set_false_path -hold                    -from [get_clocks l1_fclk] -to [get_clocks core_clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks l5_fclk] -to [get_clocks core_clk]
set_false_path -hold                    -from [get_clocks l5_fclk] -to [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# In function the chains stand still, but the scan inputs still reach the
# first flop of each chain and the scan outputs show the last. They are
# timed like the east ports to leave no endpoint open.
set_input_delay  {*}$core_outside -max 4.3 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4.3 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# In function every flop loads its D input, so the chain steps carry
# nothing. Bound them like a crossing, because the steps between clock
# trees join unrelated clocks, and leave their hold out. Before the chains
# are stitched no scan flop exists. scripts/scan_enable_proof.py proves
# on the final netlists that every scan flop's select follows scan_en.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == SCD"]
if {[llength $scan_data_pins]} {
    set_max_delay 8.5 -ignore_clock_latency -to $scan_data_pins
    set_false_path -hold                    -to $scan_data_pins
}
