// ===========================================================================
// track_path.sv : tracking port pipeline, stamp and band select
// ===========================================================================

module track_path (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        l1_run,
    input  logic        l5_run,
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
    // Lane strobe clears
    // -----------------------------------------------------------------------

    // l1_run and l5_run are the lanes' run flags from the FIFOs' read
    // sides, the lane resets synchronized to clk. A lane reset therefore
    // clears the three strobe stages at the same clk edge as the read side
    // stops, so the port's valid changes only at clk edges. The reads of
    // the last three cycles before that edge, still in the stages, are
    // dropped; every earlier read leaves whole.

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
        .rst_n        (rst_n),
        .l1_run       (l1_run),
        .l5_run       (l5_run),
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
        .rst_n        (rst_n),
        .l1_run       (l1_run),
        .l5_run       (l5_run),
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
        .rst_n        (rst_n),
        .l1_run       (l1_run),
        .l5_run       (l5_run),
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
