// ===========================================================================
// gate_binds.sv : enable checkers on the idle-group clock gates
// ===========================================================================

// ---------------------------------------------------------------------------
// Peak finder
// ---------------------------------------------------------------------------

bind peak_finder gate_checker u_track_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (u_track_gate.enable),
    .test_enable (u_track_gate.test_enable),
    .state       (2048'({track_best_value, track_best_lag}))
);

bind peak_finder gate_checker u_scan_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (u_scan_gate.enable),
    .test_enable (u_scan_gate.test_enable),
    .state       (2048'({busy, issuing, pass, row, exclusion_length,
                         result_hypothesis, result_doppler,
                         read_valid1, read_valid2, read_row1, read_row2,
                         read_last1, read_last2, candidate2,
                         stage_valid2, stage_last2, low_candidate2, high_candidate2,
                         low_value2, high_value2, low_bank2, high_bank2, stage_row2,
                         stage_valid3, stage_last3, row_candidate3, row_value3, row_lag3,
                         best_found, commit, best_value, best_lag,
                         peak_found, result_valid, done,
                         result_lag, result_magnitude, excluded_first}))
);

// ---------------------------------------------------------------------------
// Partition relays
// ---------------------------------------------------------------------------

bind partition_relay gate_checker u_sample_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (u_sample_gate.enable),
    .test_enable (u_sample_gate.test_enable),
    .state       (2048'({sb_valid, sb_first, sb_data}))
);

bind partition_relay gate_checker u_config_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (u_config_gate.enable),
    .test_enable (u_config_gate.test_enable),
    .state       (2048'({cfg_valid, cfg_kind, cfg_addr, cfg_data}))
);

bind partition_relay gate_checker u_command_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (u_command_gate.enable),
    .test_enable (u_command_gate.test_enable),
    .state       (2048'({ctl_valid, ctl_op, ctl_doppler}))
);

bind partition_relay gate_checker u_result_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (u_result_gate.enable),
    .test_enable (u_result_gate.test_enable),
    .state       (2048'({lag_valid, lag_data}))
);

// ---------------------------------------------------------------------------
// Sequencer
// ---------------------------------------------------------------------------

bind sequencer gate_checker u_capture_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (u_capture_gate.enable),
    .test_enable (u_capture_gate.test_enable),
    .state       (2048'(capture_index))
);

bind sequencer gate_checker u_end_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (u_end_gate.enable),
    .test_enable (u_end_gate.test_enable),
    .state       (2048'({end_count, end_status}))
);

// ---------------------------------------------------------------------------
// Partition product datapath
// ---------------------------------------------------------------------------

bind sb_product gate_checker u_datapath_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (u_datapath_gate.enable),
    .test_enable (u_datapath_gate.test_enable),
    .state       (2048'({in_flight, previous_code, held_spectrum,
                         spectrum_operand, code_operand, twiddle_index,
                         u_code_multiply.real_real, u_code_multiply.imag_imag,
                         u_code_multiply.imag_real, u_code_multiply.real_imag,
                         u_code_multiply.sum_re, u_code_multiply.sum_im,
                         u_code_multiply.z_re, u_code_multiply.z_im}))
);
