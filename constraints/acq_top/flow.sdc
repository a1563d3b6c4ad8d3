# ===========================================================================
# flow.sdc : acq_top constraints for synthesis and layout
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Hold scan_mode low, so that the clock muxes pass the functional clocks,
# but leave scan_en free, so that the scan paths inside each clock tree get
# hold repair. Sign-off times shift as its own mode, and lockup latches
# cover the chain steps between trees.
set_case_analysis 0 [get_ports scan_mode]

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

# These constraints define no scan_clk, so the branch from its port to
# the three clock muxes is held to the limit in shift sign-off alone.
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
# Scan ports
# ---------------------------------------------------------------------------

# Half the core_clk period, which is far tighter than shift needs.
set scan_inputs [get_ports {scan_en scan_in*}]

set_input_delay  {*}$core_outside -max 4.3 $scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 4.3 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# In function sign-off bounds every scan data pin to one period without
# clock latency, which from the scan inputs is tighter than the clock.
# The flow repairs those paths against the same bound, and times the
# chain steps between registers in full for shift.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == SCD"]
if {[llength $scan_data_pins]} {
    set_max_delay 8.5 -ignore_clock_latency -from [get_ports scan_in*] -to $scan_data_pins
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Each reset is asserted asynchronously and reaches only reset
# synchronizers, so it is bounded within one core_clk period instead of
# being timed against a clock.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {core_rst_n l1_rst_n l5_rst_n}]
set_false_path -hold                    -from [get_ports {core_rst_n l1_rst_n l5_rst_n}]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# The lane FIFO pointers and words cross into core_clk as in function. With
# scan_en free, the scan enable and the chain steps between trees cross in
# every direction too. Bound each pair of clocks to one core_clk period.
foreach launch {core_clk l1_fclk l5_fclk} {
    foreach capture {core_clk l1_fclk l5_fclk} {
        if {$launch ne $capture} {
            set_max_delay 8.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
            set_false_path -hold                    -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}
