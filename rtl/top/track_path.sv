// ===========================================================================
// track_path.sv : tracking port pipeline, stamp and band select
// ===========================================================================

module track_path (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        l1_rst_n,
    input  logic        l5_rst_n,
    input  logic        band_select,
    input  logic        l1_read_valid,
    input  logic [7:0]  l1_read_sample,
    input  logic        l5_read_valid,
    input  logic [7:0]  l5_read_sample,
    output logic        trk_l1_valid,
    output logic [7:0]  trk_l1_sample,
    output logic        trk_l5_valid,
    output logic [7:0]  trk_l5_sample,
    output logic [15:0] trk_stamp,
    output logic        band_valid,
    output logic [7:0]  band_sample
);

    // Stamp lag behind the counter, equal to the read-to-port latency
    localparam logic [2:0] STAMP_LAG = 3'd4;

    // -----------------------------------------------------------------------
    // Lane strobe resets
    // -----------------------------------------------------------------------

    logic l1_clear_n;
    logic l5_clear_n;
    logic l1_track_rst_n;
    logic l5_track_rst_n;

    // A lane reset clears the strobes on the way to the port at once, so no
    // sample read near the reset reaches trk_lN_valid. The strobes feed only
    // the next stage and the port.
    assign l1_clear_n = l1_rst_n & rst_n;
    assign l5_clear_n = l5_rst_n & rst_n;

    reset_sync u_l1_track_reset_sync (
        .clk         (clk),
        .async_rst_n (l1_clear_n),
        .scan_mode   (scan_mode),
        .rst_n       (l1_track_rst_n)
    );

    reset_sync u_l5_track_reset_sync (
        .clk         (clk),
        .async_rst_n (l5_clear_n),
        .scan_mode   (scan_mode),
        .rst_n       (l5_track_rst_n)
    );

    // -----------------------------------------------------------------------
    // Pipeline to the east port
    // -----------------------------------------------------------------------

    logic       west_l1_valid;
    logic [7:0] west_l1_sample;
    logic       west_l5_valid;
    logic [7:0] west_l5_sample;
    logic       east_l1_valid;
    logic [7:0] east_l1_sample;
    logic       east_l5_valid;
    logic [7:0] east_l5_sample;

    // one third of the die
    track_relay u_relay_west (
        .clk          (clk),
        .l1_rst_n     (l1_track_rst_n),
        .l5_rst_n     (l5_track_rst_n),
        .l1_valid_in  (l1_read_valid),
        .l1_sample_in (l1_read_sample),
        .l5_valid_in  (l5_read_valid),
        .l5_sample_in (l5_read_sample),
        .l1_valid     (west_l1_valid),
        .l1_sample    (west_l1_sample),
        .l5_valid     (west_l5_valid),
        .l5_sample    (west_l5_sample)
    );

    // two thirds of the die
    track_relay u_relay_east (
        .clk          (clk),
        .l1_rst_n     (l1_track_rst_n),
        .l5_rst_n     (l5_track_rst_n),
        .l1_valid_in  (west_l1_valid),
        .l1_sample_in (west_l1_sample),
        .l5_valid_in  (west_l5_valid),
        .l5_sample_in (west_l5_sample),
        .l1_valid     (east_l1_valid),
        .l1_sample    (east_l1_sample),
        .l5_valid     (east_l5_valid),
        .l5_sample    (east_l5_sample)
    );

    // east edge
    track_relay u_port (
        .clk          (clk),
        .l1_rst_n     (l1_track_rst_n),
        .l5_rst_n     (l5_track_rst_n),
        .l1_valid_in  (east_l1_valid),
        .l1_sample_in (east_l1_sample),
        .l5_valid_in  (east_l5_valid),
        .l5_sample_in (east_l5_sample),
        .l1_valid     (trk_l1_valid),
        .l1_sample    (trk_l1_sample),
        .l5_valid     (trk_l5_valid),
        .l5_sample    (trk_l5_sample)
    );

    // -----------------------------------------------------------------------
    // Stamp
    // -----------------------------------------------------------------------

    logic [2:0] stamp_delay;

    // The stamp register at the port is the cycle counter itself, started
    // four cycles late, so it shows the count of the samples' read cycle.
    // The delay counts up so that every register here resets to 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stamp_delay <= '0;
            trk_stamp   <= '0;
        end else if (stamp_delay != STAMP_LAG) begin
            stamp_delay <= stamp_delay + 3'd1;
        end else begin
            trk_stamp <= trk_stamp + 16'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Selected band
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_valid <= 1'b0;
        end else begin
            band_valid <= band_select ? l5_read_valid : l1_read_valid;
        end
    end

    always_ff @(posedge clk) begin
        band_sample <= band_select ? l5_read_sample : l1_read_sample;
    end

endmodule
