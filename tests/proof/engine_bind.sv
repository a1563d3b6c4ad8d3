// ===========================================================================
// engine_bind.sv : job strobe check on the transform engine
// ===========================================================================

bind sb_butterfly job_strobes #(.CHECK(1'b1)) u_job_strobes (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .start  (start),
    .busy   (busy),
    .finish (stream_last)
);

bind sb_butterfly function_mode u_function_mode (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .scan_mode  (1'b0),
    .scan_en    (1'b0)
);

bind sb_butterfly engine_stream u_engine_stream (
    .open         (u_job_strobes.open),
    .issuing      (issuing),
    .issue_stage  (issue_stage),
    .issue_count  (issue_count),
    .issue_pause  (issue_pause),
    .final_flight (final_flight),
    .stream_index (stream_index)
);

bind sb_butterfly clock_toggle u_clock_toggle (
    .core_clk (clk)
);
