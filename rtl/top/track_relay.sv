// ===========================================================================
// track_relay.sv : one register stage of the tracking path
// ===========================================================================

module track_relay (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       l1_run,
    input  logic       l5_run,
    input  logic       l1_valid_in,
    input  logic [7:0] l1_sample_in,
    input  logic       l5_valid_in,
    input  logic [7:0] l5_sample_in,
    output logic       l1_valid,
    output logic [7:0] l1_sample,
    output logic       l5_valid,
    output logic [7:0] l5_sample
);

    // The core reset clears the strobes at once. A lane reset clears them
    // at a core_clk edge, through the lane's run flag from the read side's
    // synchronizer, so the port changes only at edges.

    // L1 strobe
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
        end else begin
            l1_valid <= l1_valid_in & l1_run;
        end
    end

    // L5 strobe
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l5_valid <= 1'b0;
        end else begin
            l5_valid <= l5_valid_in & l5_run;
        end
    end

    // samples
    always_ff @(posedge clk) begin
        l1_sample <= l1_sample_in;
        l5_sample <= l5_sample_in;
    end

endmodule
