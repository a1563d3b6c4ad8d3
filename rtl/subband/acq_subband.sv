// ===========================================================================
// acq_subband.sv : subband correlation partition with registered pins
// ===========================================================================

module acq_subband #(
    parameter int BFLY_CYCLES = 1
) (
    input  logic        core_clk,
    input  logic        core_rst_n,

    // Subband samples
    input  logic        sb_valid,
    input  logic        sb_first,
    input  logic [23:0] sb_data,

    // Configuration
    input  logic        cfg_valid,
    input  logic        cfg_kind,
    input  logic [8:0]  cfg_addr,
    input  logic [31:0] cfg_data,
    output logic        cfg_ready,

    // Commands and status
    input  logic        ctl_valid,
    input  logic [1:0]  ctl_op,
    input  logic [6:0]  ctl_doppler,
    output logic        ctl_ready,
    output logic        ctl_busy,
    output logic        ctl_block_ready,

    // Results
    output logic        lag_valid,
    output logic [31:0] lag_data,

    // Test
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 4'd0;

    // =======================================================================
    // Input pin registers
    // =======================================================================

    logic        sample_valid;
    logic        sample_first;
    logic [23:0] sample_data;
    logic        config_valid;
    logic        config_kind;
    logic [8:0]  config_address;
    logic [31:0] config_data;
    logic        command_valid;
    logic [1:0]  command_op;
    logic [6:0]  command_doppler;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sample_valid  <= 1'b0;
            sample_first  <= 1'b0;
            config_valid  <= 1'b0;
            command_valid <= 1'b0;
        end else begin
            sample_valid  <= sb_valid;
            sample_first  <= sb_first;
            config_valid  <= cfg_valid;
            command_valid <= ctl_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        sample_data     <= sb_data;
        config_kind     <= cfg_kind;
        config_address  <= cfg_addr;
        config_data     <= cfg_data;
        command_op      <= ctl_op;
        command_doppler <= ctl_doppler;
    end

    // =======================================================================
    // Output pin registers
    // =======================================================================

    // The ready shown at a pin in one cycle decides the transfer that the
    // input registers deliver in the next, so each ready is kept one more
    // cycle.
    logic config_ready_next;
    logic config_ready_taken;
    logic command_ready_next;
    logic command_ready_taken;
    logic control_busy;
    logic block_ready;
    logic result_valid;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_ready           <= 1'b0;
            config_ready_taken  <= 1'b0;
            ctl_ready           <= 1'b0;
            command_ready_taken <= 1'b0;
            ctl_busy            <= 1'b0;
            ctl_block_ready     <= 1'b0;
            lag_valid           <= 1'b0;
        end else begin
            cfg_ready           <= config_ready_next;
            config_ready_taken  <= cfg_ready;
            ctl_ready           <= command_ready_next;
            command_ready_taken <= ctl_ready;
            ctl_busy            <= control_busy;
            ctl_block_ready     <= block_ready;
            lag_valid           <= result_valid;
        end
    end

    // Result bus
    logic        lag_clk;
    logic [31:0] stream_data;

    clock_gate u_lag_gate (
        .clk         (core_clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (lag_clk)
    );

    always_ff @(posedge lag_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lag_data <= 32'd0;
        end else begin
            lag_data <= stream_data;
        end
    end

    // =======================================================================
    // Units
    // =======================================================================

    logic        clear;
    logic [8:0]  forward_scale;
    logic [8:0]  inverse_scale;
    logic [4:0]  product_shift;
    logic        setting_write;
    logic        code_grant;
    logic        code_write;
    logic [8:0]  code_address;
    logic [31:0] code_data;

    sb_config u_config (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .request_valid   (config_valid),
        .request_kind    (config_kind),
        .request_address (config_address),
        .request_data    (config_data),
        .ready_shown     (cfg_ready),
        .ready_taken     (config_ready_taken),
        .ready_next      (config_ready_next),
        .code_grant      (code_grant),
        .code_write      (code_write),
        .code_address    (code_address),
        .code_data       (code_data),
        .setting_write   (setting_write),
        .forward_scale   (forward_scale),
        .inverse_scale   (inverse_scale),
        .product_shift   (product_shift)
    );

    logic       capture_allow;
    logic       capture_active;
    logic       capture_started;
    logic       capture_done;
    logic       engine_start;
    logic       engine_inverse;
    logic       engine_region;
    logic       engine_busy;
    logic       engine_main;
    logic       stream_valid;
    logic       stream_last;
    logic       product_start;
    logic [1:0] product_phase;
    logic [6:0] product_doppler;
    logic       product_region;
    logic       product_busy;
    logic       product_done;
    logic       spectrum_claim;

    sb_control u_control (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .command_valid   (command_valid),
        .command_op      (command_op),
        .command_doppler (command_doppler),
        .ready_shown     (ctl_ready),
        .ready_taken     (command_ready_taken),
        .ready_next      (command_ready_next),
        .busy            (control_busy),
        .block_ready     (block_ready),
        .clear           (clear),
        .capture_allow   (capture_allow),
        .capture_active  (capture_active),
        .capture_started (capture_started),
        .capture_done    (capture_done),
        .engine_start    (engine_start),
        .engine_inverse  (engine_inverse),
        .engine_region   (engine_region),
        .engine_busy     (engine_busy),
        .engine_main     (engine_main),
        .stream_last     (stream_last),
        .product_start   (product_start),
        .product_phase   (product_phase),
        .product_doppler (product_doppler),
        .product_region  (product_region),
        .product_busy    (product_busy),
        .product_done    (product_done),
        .spectrum_claim  (spectrum_claim)
    );

    logic        capture_write;
    logic [8:0]  capture_address;
    logic [31:0] capture_data;

    sb_capture u_capture (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .clear         (clear),
        .allow         (capture_allow),
        .sample_valid  (sample_valid),
        .sample_first  (sample_first),
        .sample_data   (sample_data),
        .active        (capture_active),
        .started       (capture_started),
        .done          (capture_done),
        .write_enable  (capture_write),
        .write_address (capture_address),
        .write_data    (capture_data)
    );

    logic        product_write;
    logic [8:0]  product_word;
    logic        twiddle_request;
    logic [10:0] twiddle_index;
    logic        multiply_request;
    logic [15:0] multiply_re;
    logic [15:0] multiply_im;
    logic [8:0]  stream_bin;

    sb_butterfly #(
        .BFLY_CYCLES (BFLY_CYCLES)
    ) u_butterfly (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .clear            (clear),
        .start            (engine_start),
        .inverse          (engine_inverse),
        .region           (engine_region),
        .scale            (engine_inverse ? inverse_scale : forward_scale),
        .busy             (engine_busy),
        .main_stages      (engine_main),
        .stream_valid     (stream_valid),
        .stream_last      (stream_last),
        .stream_bin       (stream_bin),
        .stream_data      (stream_data),
        .capture_write    (capture_write),
        .capture_address  (capture_address),
        .capture_data     (capture_data),
        .product_write    (product_write),
        .product_region   (product_region),
        .product_word     (product_word),
        .twiddle_request  (twiddle_request),
        .twiddle_index    (twiddle_index),
        .multiply_request (multiply_request),
        .multiply_re      (multiply_re),
        .multiply_im      (multiply_im)
    );

    sb_product u_product (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .clear            (clear),
        .scan_en          (scan_en),
        .start            (product_start),
        .phase            (product_phase),
        .doppler          (product_doppler),
        .product_shift    (product_shift),
        .shift_write      (setting_write),
        .busy             (product_busy),
        .done             (product_done),
        .twiddle_request  (twiddle_request),
        .twiddle_index    (twiddle_index),
        .multiply_request (multiply_request),
        .multiply_re      (multiply_re),
        .multiply_im      (multiply_im),
        .write_enable     (product_write),
        .write_word       (product_word),
        .spectrum_claim   (spectrum_claim),
        .spectrum_write   (stream_valid & ~engine_inverse),
        .spectrum_bin     (stream_bin),
        .spectrum_data    (stream_data),
        .code_grant       (code_grant),
        .code_write       (code_write),
        .code_address     (code_address),
        .code_data        (code_data)
    );

    assign result_valid = stream_valid & engine_inverse & ~clear;

endmodule
