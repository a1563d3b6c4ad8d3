// ===========================================================================
// lane_capture.sv : double-edge capture of one west lane
// ===========================================================================

module lane_capture (
    input  logic       lane_clk,
    input  logic       write_rst_n,
    input  logic [3:0] lane_data,
    output logic [7:0] sample,
    output logic       sample_valid
);

    logic [3:0] in_phase;
    logic [3:0] quadrature;

    // I on the rising edge
    always_ff @(posedge lane_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            in_phase     <= '0;
            sample_valid <= 1'b0;
        end else begin
            in_phase     <= lane_data;
            sample_valid <= 1'b1;
        end
    end

    // Q on the falling edge
    always_ff @(negedge lane_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            quadrature <= '0;
        end else begin
            quadrature <= lane_data;
        end
    end

    assign sample = {in_phase, quadrature};

endmodule
