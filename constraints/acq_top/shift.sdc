# ===========================================================================
# shift.sdc : acq_top constraints in scan shift mode
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Hold the test controls high, so that the three clock muxes pass scan_clk
# to every flop, the resets stay inactive and the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# scan_clk
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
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
# Functional ports
# ---------------------------------------------------------------------------

# The tester drives and strobes the other ports at the scan budget, and
# holds the resets high.
set functional_inputs  [get_ports {core_rst_n l1_rst_n l5_rst_n l1_data* l5_data* cmd_data* cmd_valid rpt_ready}]
set functional_outputs [get_ports {trk_* cmd_ready rpt_data* rpt_valid}]

set_input_delay  {*}$scan_outside -max 10.0 $functional_inputs
set_input_delay  {*}$scan_outside -min 0.0  $functional_inputs
set_output_delay {*}$scan_outside -max 10.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0  $functional_outputs

# ---------------------------------------------------------------------------
# Functional data inputs
# ---------------------------------------------------------------------------

# In shift every flop loads its scan input, so its D input carries nothing.
# Cut those paths, because the lane FIFO crossings would else be timed
# between clock trees of very different latency. Before the chains are
# stitched no scan flop exists. scripts/scan_enable_proof.py proves on
# the final netlists that every scan flop's select follows scan_en.
set functional_data_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*" *] -filter "lib_pin_name == D"]
if {[llength $functional_data_pins]} {
    set_false_path -to $functional_data_pins
}
