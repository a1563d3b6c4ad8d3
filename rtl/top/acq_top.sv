// ===========================================================================
// acq_top.sv : acquisition engine top level with four partitions
// ===========================================================================

module acq_top (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_clk,

    input  logic        l1_fclk,
    input  logic        l1_rst_n,
    input  logic [3:0]  l1_data,
    input  logic        l5_fclk,
    input  logic        l5_rst_n,
    input  logic [3:0]  l5_data,

    output logic [7:0]  trk_l1_sample,
    output logic        trk_l1_valid,
    output logic [7:0]  trk_l5_sample,
    output logic        trk_l5_valid,
    output logic [15:0] trk_stamp,

    input  logic [31:0] cmd_data,
    input  logic        cmd_valid,
    output logic        cmd_ready,

    output logic [31:0] rpt_data,
    output logic        rpt_valid,
    input  logic        rpt_ready,

    input  logic        scan_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    logic clk;
    logic l1_clk;
    logic l5_clk;
    logic rst_n;
    logic subband_rst_n;

    clock_reset u_clock_reset (
        .core_clk        (core_clk),
        .l1_fclk         (l1_fclk),
        .l5_fclk         (l5_fclk),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .core_rst_n      (core_rst_n),
        .core_clk_root   (clk),
        .l1_clk_root     (l1_clk),
        .l5_clk_root     (l5_clk),
        .core_rst_n_sync (rst_n),
        .subband_rst_n   (subband_rst_n)
    );

    // Chains are stitched after synthesis, which also drives scan_out.
    assign scan_out = 8'd0;

    // =======================================================================
    // Lanes
    // =======================================================================

    logic [7:0] l1_capture_sample;
    logic       l1_capture_valid;
    logic       l1_write_rst_n;
    logic       l1_read_valid;
    logic [7:0] l1_read_sample;
    logic       l1_slip;
    logic       lane_l1_active;
    logic [7:0] l5_capture_sample;
    logic       l5_capture_valid;
    logic       l5_write_rst_n;
    logic       l5_read_valid;
    logic [7:0] l5_read_sample;
    logic       l5_slip;
    logic       lane_l5_active;

    lane_capture u_l1_capture (
        .lane_clk     (l1_clk),
        .write_rst_n  (l1_write_rst_n),
        .lane_data    (l1_data),
        .sample       (l1_capture_sample),
        .sample_valid (l1_capture_valid)
    );

    lane_fifo u_l1_fifo (
        .lane_clk     (l1_clk),
        .lane_rst_n   (l1_rst_n),
        .write_sample (l1_capture_sample),
        .write_valid  (l1_capture_valid),
        .write_rst_n  (l1_write_rst_n),
        .core_clk     (clk),
        .core_rst_n   (core_rst_n),
        .scan_mode    (scan_mode),
        .read_valid   (l1_read_valid),
        .read_sample  (l1_read_sample),
        .slip         (l1_slip),
        .active       (lane_l1_active)
    );

    lane_capture u_l5_capture (
        .lane_clk     (l5_clk),
        .write_rst_n  (l5_write_rst_n),
        .lane_data    (l5_data),
        .sample       (l5_capture_sample),
        .sample_valid (l5_capture_valid)
    );

    lane_fifo u_l5_fifo (
        .lane_clk     (l5_clk),
        .lane_rst_n   (l5_rst_n),
        .write_sample (l5_capture_sample),
        .write_valid  (l5_capture_valid),
        .write_rst_n  (l5_write_rst_n),
        .core_clk     (clk),
        .core_rst_n   (core_rst_n),
        .scan_mode    (scan_mode),
        .read_valid   (l5_read_valid),
        .read_sample  (l5_read_sample),
        .slip         (l5_slip),
        .active       (lane_l5_active)
    );

    // =======================================================================
    // Tracking path and subband front end
    // =======================================================================

    logic               band_select;
    logic [31:0]        nco_freq;
    logic               band_valid;
    logic [7:0]         band_sample;
    logic               wiped_valid;
    logic signed [10:0] wiped_re;
    logic signed [10:0] wiped_im;
    logic               dwell_start;
    logic               front_start;
    logic               dwell_stop;
    logic               capture_request;
    logic [31:0]        capture_index;
    logic [31:0]        sample_count;
    logic               capture_busy;
    logic               sb_load;
    logic               sb_valid;
    logic               sb_first;
    logic [3:0][23:0]   sb_data;

    track_path u_track_path (
        .clk            (clk),
        .rst_n          (rst_n),
        .l1_run         (lane_l1_active),
        .l5_run         (lane_l5_active),
        .band_select    (band_select),
        .l1_read_valid  (l1_read_valid),
        .l1_read_sample (l1_read_sample),
        .l5_read_valid  (l5_read_valid),
        .l5_read_sample (l5_read_sample),
        .trk_l1_valid   (trk_l1_valid),
        .trk_l1_sample  (trk_l1_sample),
        .trk_l5_valid   (trk_l5_valid),
        .trk_l5_sample  (trk_l5_sample),
        .trk_stamp      (trk_stamp),
        .band_valid     (band_valid),
        .band_sample    (band_sample)
    );

    carrier_nco u_carrier_nco (
        .clk          (clk),
        .rst_n        (rst_n),
        .dwell_start  (front_start),
        .dwell_stop   (dwell_stop),
        .nco_freq     (nco_freq),
        .sample_valid (band_valid),
        .sample       (band_sample),
        .wiped_valid  (wiped_valid),
        .wiped_re     (wiped_re),
        .wiped_im     (wiped_im)
    );

    analysis_bank u_analysis_bank (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (scan_en),
        .dwell_start     (front_start),
        .dwell_stop      (dwell_stop),
        .wiped_valid     (wiped_valid),
        .wiped_re        (wiped_re),
        .wiped_im        (wiped_im),
        .capture_request (capture_request),
        .capture_index   (capture_index),
        .sample_count    (sample_count),
        .capture_busy    (capture_busy),
        .sb_load         (sb_load),
        .sb_valid        (sb_valid),
        .sb_first        (sb_first),
        .sb_data0        (sb_data[0]),
        .sb_data1        (sb_data[1]),
        .sb_data2        (sb_data[2]),
        .sb_data3        (sb_data[3])
    );

    // =======================================================================
    // Command decoder and dwell status
    // =======================================================================

    logic [7:0]  dwell_k;
    logic [23:0] spacing;
    logic [6:0]  hyp_first;
    logic [6:0]  hyp_step;
    logic [7:0]  hyp_count;
    logic [9:0]  peak_window;
    logic [4:0]  mag_shift;
    logic        cfg_load;
    logic [3:0]  cfg_valid;
    logic        cfg_kind;
    logic [8:0]  cfg_addr;
    logic [31:0] cfg_data;
    logic        dwell_abort;
    logic        dwell_active;
    logic        finish_request;
    logic        finish_accept;
    logic [7:0]  hypotheses_done;
    logic [31:0] status_word;
    logic        queue_valid;
    logic [1:0]  queue_kind;
    logic [7:0]  queue_argument;
    logic [31:0] queue_word;
    logic        queue_pop;
    logic        queue_end_waiting;
    logic [3:0]  relay_cfg_ready;
    logic [3:0]  relay_ctl_ready;
    logic [3:0]  relay_ctl_busy;
    logic [3:0]  relay_ctl_block_ready;
    logic [3:0]  relay_lag_valid;
    logic [3:0][31:0] relay_lag_data;

    cmd_decoder u_cmd_decoder (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (scan_en),
        .cmd_data          (cmd_data),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .band_select       (band_select),
        .nco_freq          (nco_freq),
        .dwell_k           (dwell_k),
        .spacing           (spacing),
        .hyp_first         (hyp_first),
        .hyp_step          (hyp_step),
        .hyp_count         (hyp_count),
        .peak_window       (peak_window),
        .mag_shift         (mag_shift),
        .cfg_load          (cfg_load),
        .cfg_valid         (cfg_valid),
        .cfg_kind          (cfg_kind),
        .cfg_addr          (cfg_addr),
        .cfg_data          (cfg_data),
        .cfg_ready         (relay_cfg_ready),
        .ctl_busy          (relay_ctl_busy),
        .dwell_start       (dwell_start),
        .front_start       (front_start),
        .dwell_abort       (dwell_abort),
        .dwell_active      (dwell_active),
        .finish_request    (finish_request),
        .finish_accept     (finish_accept),
        .hypotheses_done   (hypotheses_done),
        .status_word       (status_word),
        .queue_valid       (queue_valid),
        .queue_kind        (queue_kind),
        .queue_argument    (queue_argument),
        .queue_word        (queue_word),
        .queue_pop         (queue_pop),
        .queue_end_waiting (queue_end_waiting)
    );

    dwell_status u_dwell_status (
        .clk            (clk),
        .rst_n          (rst_n),
        .dwell_start    (dwell_start),
        .dwell_abort    (dwell_abort),
        .dwell_active   (dwell_active),
        .band_select    (band_select),
        .l1_slip        (l1_slip),
        .l5_slip        (l5_slip),
        .lane_l1_active (lane_l1_active),
        .lane_l5_active (lane_l5_active),
        .status_word    (status_word)
    );

    // =======================================================================
    // Sequencer
    // =======================================================================

    logic        ctl_valid;
    logic [1:0]  ctl_op;
    logic [6:0]  ctl_doppler;
    logic        ctl_load;
    logic        lag_enable;
    logic        accumulate_add;
    logic        accumulate_final;
    logic        block_written;
    logic        scan_start;
    logic        scan_ahead;
    logic [7:0]  scan_hypothesis;
    logic [6:0]  scan_doppler;
    logic        peak_busy;
    logic        peak_valid;
    logic        peak_done;
    logic        peak_taken;
    logic        end_valid;
    logic [7:0]  end_count;
    logic [31:0] end_status;
    logic        end_taken;

    sequencer u_sequencer (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (scan_en),
        .dwell_k           (dwell_k),
        .spacing           (spacing),
        .hyp_first         (hyp_first),
        .hyp_step          (hyp_step),
        .hyp_count         (hyp_count),
        .dwell_start       (dwell_start),
        .dwell_abort       (dwell_abort),
        .finish_accept     (finish_accept),
        .finish_request    (finish_request),
        .hypotheses_done   (hypotheses_done),
        .status_word       (status_word),
        .queue_end_waiting (queue_end_waiting),
        .dwell_stop        (dwell_stop),
        .capture_request   (capture_request),
        .capture_index     (capture_index),
        .sample_count      (sample_count),
        .capture_busy      (capture_busy),
        .ctl_valid         (ctl_valid),
        .ctl_op            (ctl_op),
        .ctl_doppler       (ctl_doppler),
        .ctl_load          (ctl_load),
        .ctl_ready         (relay_ctl_ready),
        .ctl_busy          (relay_ctl_busy),
        .ctl_block_ready   (relay_ctl_block_ready),
        .lag_enable        (lag_enable),
        .accumulate_add    (accumulate_add),
        .accumulate_final  (accumulate_final),
        .block_written     (block_written),
        .scan_start        (scan_start),
        .scan_ahead        (scan_ahead),
        .scan_hypothesis   (scan_hypothesis),
        .scan_doppler      (scan_doppler),
        .peak_busy         (peak_busy),
        .peak_valid        (peak_valid),
        .peak_done         (peak_done),
        .peak_taken        (peak_taken),
        .end_valid         (end_valid),
        .end_count         (end_count),
        .end_status        (end_status),
        .end_taken         (end_taken)
    );

    // =======================================================================
    // Stitch, accumulator and peaks
    // =======================================================================

    logic               stitch_valid;
    logic               stitch_last;
    logic               stitch_add;
    logic               stitch_final;
    logic [1:0]         stitch_phase;
    logic [8:0]         stitch_index;
    logic signed [17:0] stitch_real;
    logic signed [17:0] stitch_imag;
    logic               peak_read_enable;
    logic [8:0]         peak_read_address;
    logic [3:0][31:0]   peak_read_data;
    logic               final_ahead;
    logic               final_valid;
    logic [31:0]        final_value;
    logic [10:0]        final_lag;
    logic [7:0]         result_hypothesis;
    logic [6:0]         result_doppler;
    logic [3:0][10:0]   result_lag;
    logic [3:0][31:0]   result_magnitude;

    stitch u_stitch (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .enable      (lag_enable),
        .clear       (dwell_start | dwell_abort),
        .add_mode    (accumulate_add),
        .final_mode  (accumulate_final),
        .lag_valid   (relay_lag_valid),
        .lag_data    (relay_lag_data),
        .out_valid   (stitch_valid),
        .out_last    (stitch_last),
        .out_add     (stitch_add),
        .out_final   (stitch_final),
        .out_phase   (stitch_phase),
        .out_index   (stitch_index),
        .out_real    (stitch_real),
        .out_imag    (stitch_imag)
    );

    accumulator u_accumulator (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (scan_en),
        .mag_shift     (mag_shift),
        .clear         (dwell_abort),
        .in_valid      (stitch_valid),
        .in_last       (stitch_last),
        .in_add        (stitch_add),
        .in_final      (stitch_final),
        .in_phase      (stitch_phase),
        .in_index      (stitch_index),
        .in_real       (stitch_real),
        .in_imag       (stitch_imag),
        .block_written (block_written),
        .final_ahead   (final_ahead),
        .final_valid   (final_valid),
        .final_value   (final_value),
        .final_lag     (final_lag),
        .read_enable   (peak_read_enable),
        .read_address  (peak_read_address),
        .read_data     (peak_read_data)
    );

    peak_finder u_peak_finder (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (scan_en),
        .start             (scan_start),
        .cancel            (dwell_abort),
        .window            (peak_window),
        .start_hypothesis  (scan_hypothesis),
        .start_doppler     (scan_doppler),
        .start_ahead       (scan_ahead),
        .track_ahead       (final_ahead),
        .track_valid       (final_valid),
        .track_value       (final_value),
        .track_lag         (final_lag),
        .read_enable       (peak_read_enable),
        .read_address      (peak_read_address),
        .read_data         (peak_read_data),
        .busy              (peak_busy),
        .done              (peak_done),
        .result_valid      (peak_valid),
        .result_taken      (peak_taken),
        .result_hypothesis (result_hypothesis),
        .result_doppler    (result_doppler),
        .result_lag        (result_lag),
        .result_magnitude  (result_magnitude)
    );

    // =======================================================================
    // Report link
    // =======================================================================

    report_link u_report_link (
        .clk             (clk),
        .rst_n           (rst_n),
        .rpt_data        (rpt_data),
        .rpt_valid       (rpt_valid),
        .rpt_ready       (rpt_ready),
        .peak_valid      (peak_valid),
        .peak_hypothesis (result_hypothesis),
        .peak_doppler    (result_doppler),
        .peak_lag        (result_lag),
        .peak_magnitude  (result_magnitude),
        .peak_taken      (peak_taken),
        .end_valid       (end_valid),
        .end_count       (end_count),
        .end_status      (end_status),
        .end_taken       (end_taken),
        .queue_valid     (queue_valid),
        .queue_kind      (queue_kind),
        .queue_argument  (queue_argument),
        .queue_word      (queue_word),
        .queue_pop       (queue_pop),
        .status_word     (status_word)
    );

    // =======================================================================
    // Partition relays
    // =======================================================================

    // One stage in each direction, the same for every partition, so that
    // all four see each command and send each lag in the same cycle.
    logic [3:0]       part_sb_valid;
    logic [3:0]       part_sb_first;
    logic [3:0][23:0] part_sb_data;
    logic [3:0]       part_cfg_valid;
    logic [3:0]       part_cfg_kind;
    logic [3:0][8:0]  part_cfg_addr;
    logic [3:0][31:0] part_cfg_data;
    logic [3:0]       part_ctl_valid;
    logic [3:0][1:0]  part_ctl_op;
    logic [3:0][6:0]  part_ctl_doppler;
    logic [3:0]       part_cfg_ready;
    logic [3:0]       part_ctl_ready;
    logic [3:0]       part_ctl_busy;
    logic [3:0]       part_ctl_block_ready;
    logic [3:0]       part_lag_valid;
    logic [3:0][31:0] part_lag_data;

    for (genvar s = 0; s < 4; s++) begin : g_relay
        partition_relay u_relay (
            .clk                (clk),
            .rst_n              (rst_n),
            .test_enable        (scan_en),
            .sb_valid_in        (sb_valid),
            .sb_first_in        (sb_first),
            .sb_data_in         (sb_data[s]),
            .cfg_valid_in       (cfg_valid[s]),
            .cfg_kind_in        (cfg_kind),
            .cfg_addr_in        (cfg_addr),
            .cfg_data_in        (cfg_data),
            .ctl_valid_in       (ctl_valid),
            .ctl_op_in          (ctl_op),
            .ctl_doppler_in     (ctl_doppler),
            .sb_load_in         (sb_load),
            .cfg_load_in        (cfg_load),
            .ctl_load_in        (ctl_load),
            .sb_valid           (part_sb_valid[s]),
            .sb_first           (part_sb_first[s]),
            .sb_data            (part_sb_data[s]),
            .cfg_valid          (part_cfg_valid[s]),
            .cfg_kind           (part_cfg_kind[s]),
            .cfg_addr           (part_cfg_addr[s]),
            .cfg_data           (part_cfg_data[s]),
            .ctl_valid          (part_ctl_valid[s]),
            .ctl_op             (part_ctl_op[s]),
            .ctl_doppler        (part_ctl_doppler[s]),
            .cfg_ready_in       (part_cfg_ready[s]),
            .ctl_ready_in       (part_ctl_ready[s]),
            .ctl_busy_in        (part_ctl_busy[s]),
            .ctl_block_ready_in (part_ctl_block_ready[s]),
            .lag_valid_in       (part_lag_valid[s]),
            .lag_data_in        (part_lag_data[s]),
            .cfg_ready          (relay_cfg_ready[s]),
            .ctl_ready          (relay_ctl_ready[s]),
            .ctl_busy           (relay_ctl_busy[s]),
            .ctl_block_ready    (relay_ctl_block_ready[s]),
            .lag_valid          (relay_lag_valid[s]),
            .lag_data           (relay_lag_data[s])
        );
    end

    // =======================================================================
    // Partitions
    // =======================================================================

    // Partition chains are joined to the top's during scan insertion, so
    // their inputs are tied here and their outputs left open.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][3:0] partition_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    acq_subband u_subband0 (
        .core_clk        (clk),
        .core_rst_n      (subband_rst_n),
        .sb_valid        (part_sb_valid[0]),
        .sb_first        (part_sb_first[0]),
        .sb_data         (part_sb_data[0]),
        .cfg_valid       (part_cfg_valid[0]),
        .cfg_kind        (part_cfg_kind[0]),
        .cfg_addr        (part_cfg_addr[0]),
        .cfg_data        (part_cfg_data[0]),
        .cfg_ready       (part_cfg_ready[0]),
        .ctl_valid       (part_ctl_valid[0]),
        .ctl_op          (part_ctl_op[0]),
        .ctl_doppler     (part_ctl_doppler[0]),
        .ctl_ready       (part_ctl_ready[0]),
        .ctl_busy        (part_ctl_busy[0]),
        .ctl_block_ready (part_ctl_block_ready[0]),
        .lag_valid       (part_lag_valid[0]),
        .lag_data        (part_lag_data[0]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (partition_scan_out[0])
    );

    acq_subband u_subband1 (
        .core_clk        (clk),
        .core_rst_n      (subband_rst_n),
        .sb_valid        (part_sb_valid[1]),
        .sb_first        (part_sb_first[1]),
        .sb_data         (part_sb_data[1]),
        .cfg_valid       (part_cfg_valid[1]),
        .cfg_kind        (part_cfg_kind[1]),
        .cfg_addr        (part_cfg_addr[1]),
        .cfg_data        (part_cfg_data[1]),
        .cfg_ready       (part_cfg_ready[1]),
        .ctl_valid       (part_ctl_valid[1]),
        .ctl_op          (part_ctl_op[1]),
        .ctl_doppler     (part_ctl_doppler[1]),
        .ctl_ready       (part_ctl_ready[1]),
        .ctl_busy        (part_ctl_busy[1]),
        .ctl_block_ready (part_ctl_block_ready[1]),
        .lag_valid       (part_lag_valid[1]),
        .lag_data        (part_lag_data[1]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (partition_scan_out[1])
    );

    acq_subband u_subband2 (
        .core_clk        (clk),
        .core_rst_n      (subband_rst_n),
        .sb_valid        (part_sb_valid[2]),
        .sb_first        (part_sb_first[2]),
        .sb_data         (part_sb_data[2]),
        .cfg_valid       (part_cfg_valid[2]),
        .cfg_kind        (part_cfg_kind[2]),
        .cfg_addr        (part_cfg_addr[2]),
        .cfg_data        (part_cfg_data[2]),
        .cfg_ready       (part_cfg_ready[2]),
        .ctl_valid       (part_ctl_valid[2]),
        .ctl_op          (part_ctl_op[2]),
        .ctl_doppler     (part_ctl_doppler[2]),
        .ctl_ready       (part_ctl_ready[2]),
        .ctl_busy        (part_ctl_busy[2]),
        .ctl_block_ready (part_ctl_block_ready[2]),
        .lag_valid       (part_lag_valid[2]),
        .lag_data        (part_lag_data[2]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (partition_scan_out[2])
    );

    acq_subband u_subband3 (
        .core_clk        (clk),
        .core_rst_n      (subband_rst_n),
        .sb_valid        (part_sb_valid[3]),
        .sb_first        (part_sb_first[3]),
        .sb_data         (part_sb_data[3]),
        .cfg_valid       (part_cfg_valid[3]),
        .cfg_kind        (part_cfg_kind[3]),
        .cfg_addr        (part_cfg_addr[3]),
        .cfg_data        (part_cfg_data[3]),
        .cfg_ready       (part_cfg_ready[3]),
        .ctl_valid       (part_ctl_valid[3]),
        .ctl_op          (part_ctl_op[3]),
        .ctl_doppler     (part_ctl_doppler[3]),
        .ctl_ready       (part_ctl_ready[3]),
        .ctl_busy        (part_ctl_busy[3]),
        .ctl_block_ready (part_ctl_block_ready[3]),
        .lag_valid       (part_lag_valid[3]),
        .lag_data        (part_lag_data[3]),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (4'd0),
        .scan_out        (partition_scan_out[3])
    );

endmodule
