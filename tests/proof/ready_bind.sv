// ===========================================================================
// ready_bind.sv : binds of the command ready proof
// ===========================================================================

bind acq_top.u_subband1 ready_property u_ready_property (
    .command_valid       (command_valid),
    .command_op          (command_op),
    .block_ready         (block_ready),
    .command_ready_taken (command_ready_taken)
);

bind acq_top function_mode u_function_mode (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en)
);

bind acq_top front_start_timing u_front_start_timing (
    .clk         (clk),
    .rst_n       (rst_n),
    .dwell_start (dwell_start),
    .front_start (front_start)
);

bind acq_top bank_samples u_bank_samples (
    .clk             (clk),
    .rst_n           (rst_n),
    .dwell_start     (front_start),
    .dwell_stop      (dwell_stop),
    .capture_request (capture_request),
    .capture_busy    (capture_busy),
    .sb_valid        (sb_valid),
    .sb_first        (sb_first)
);

bind acq_top.u_subband1 job_strobes u_product_strobes (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .clear  (clear),
    .start  (product_start),
    .busy   (product_busy),
    .finish (product_done)
);

bind acq_top.u_subband1 job_strobes u_engine_strobes (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .clear  (clear),
    .start  (engine_start),
    .busy   (engine_busy),
    .finish (stream_last)
);

bind acq_top clock_toggle u_clock_toggle (
    .core_clk (core_clk)
);

bind acq_top command_path u_command_path (
    .state                  (u_sequencer.state),
    .abandon                (front_start | dwell_stop),
    .busy_q                 (u_bank_samples.busy_q),
    .request_q              (u_bank_samples.request_q),
    .hold                   (u_bank_samples.hold),
    .bank_first             (u_bank_samples.first),
    .relay_valid            (g_relay[1].u_relay.ctl_valid),
    .relay_op               (g_relay[1].u_relay.ctl_op),
    .relay_command_open     (g_relay[1].u_relay.command_open),
    .relay_sample_valid     (g_relay[1].u_relay.sb_valid),
    .relay_sample_first     (g_relay[1].u_relay.sb_first),
    .relay_sample_open      (g_relay[1].u_relay.sample_open),
    .partition_valid        (u_subband1.command_valid),
    .partition_op           (u_subband1.command_op),
    .partition_sample_valid (u_subband1.sample_valid),
    .partition_sample_first (u_subband1.sample_first)
);

bind acq_top.u_subband1 job_counts u_job_counts (
    .product_open    (u_product_strobes.open),
    .engine_open     (u_engine_strobes.open),
    .forward_job     (u_control.forward_job),
    .command_count   (u_control.command_count),
    .product_count   (u_control.product_count),
    .transform_count (u_control.transform_count),
    .readout_count   (u_control.readout_count),
    .occupied        (u_control.occupied),
    .capture_active  (capture_active),
    .forward_pending (u_control.forward_pending),
    .block_ready     (block_ready)
);
