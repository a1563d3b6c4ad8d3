// ===========================================================================
// bank_bind.sv : sample side checks on the analysis bank
// ===========================================================================

bind analysis_bank bank_samples #(.CHECK(1'b1)) u_bank_samples (
    .clk             (clk),
    .rst_n           (rst_n),
    .dwell_start     (dwell_start),
    .dwell_stop      (dwell_stop),
    .capture_request (capture_request),
    .capture_busy    (capture_busy),
    .sb_valid        (sb_valid),
    .sb_first        (sb_first)
);

bind analysis_bank function_mode u_function_mode (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .scan_mode  (1'b0),
    .scan_en    (test_enable)
);
