// ===========================================================================
// dwell_status.sv : status word and lane slip counters
// ===========================================================================

module dwell_status (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        dwell_start,
    input  logic        dwell_abort,
    input  logic        dwell_active,
    input  logic        band_select,

    input  logic        l1_slip,
    input  logic        l5_slip,
    input  logic        lane_l1_active,
    input  logic        lane_l5_active,

    output logic [31:0] status_word
);

    logic       stopped;
    logic       slipped;
    logic       selected_slip;
    logic       selected_active;
    logic [7:0] l1_slip_count;
    logic [7:0] l5_slip_count;
    logic       l1_count_active;
    logic       l5_count_active;

    assign selected_slip   = band_select ? l5_slip : l1_slip;
    assign selected_active = band_select ? lane_l5_active : lane_l1_active;

    // A reset of the selected lane during a dwell counts as a slip of the
    // dwell, because samples are lost even though no FIFO event is seen.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stopped <= 1'b0;
            slipped <= 1'b0;
        end else if (dwell_start) begin
            stopped <= 1'b0;
            slipped <= 1'b0;
        end else begin
            if (dwell_abort) begin
                stopped <= 1'b1;
            end
            if (dwell_active & (selected_slip | ~selected_active)) begin
                slipped <= 1'b1;
            end
        end
    end

    // Release 1.3.1: an accepted START clears both slip counts. Each counter
    // sees its lane as inactive in the START cycle, so a slip in that cycle
    // is not counted. Only the counters read these; the slipped bit above
    // keeps the lane-active inputs.
    assign l1_count_active = lane_l1_active & ~dwell_start;
    assign l5_count_active = lane_l5_active & ~dwell_start;

    // slip counts, held at zero while the lane's read side is in reset and
    // cleared by an accepted START
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_slip_count <= 8'd0;
        end else if (!l1_count_active) begin
            l1_slip_count <= 8'd0;
        end else if (l1_slip & (l1_slip_count != 8'd255)) begin
            l1_slip_count <= l1_slip_count + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l5_slip_count <= 8'd0;
        end else if (!l5_count_active) begin
            l5_slip_count <= 8'd0;
        end else if (l5_slip & (l5_slip_count != 8'd255)) begin
            l5_slip_count <= l5_slip_count + 8'd1;
        end
    end

    assign status_word = {12'd0, l5_slip_count, l1_slip_count, 1'b0,
                          slipped, dwell_active, stopped};

endmodule
