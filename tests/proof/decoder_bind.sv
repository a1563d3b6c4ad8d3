// ===========================================================================
// decoder_bind.sv : front_start check on the command decoder
// ===========================================================================

bind cmd_decoder front_start_timing #(.CHECK(1'b1)) u_front_start_timing (
    .clk         (clk),
    .rst_n       (rst_n),
    .dwell_start (dwell_start),
    .front_start (front_start)
);

bind cmd_decoder function_mode u_function_mode (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .scan_mode  (1'b0),
    .scan_en    (test_enable)
);
