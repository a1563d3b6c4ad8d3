// ===========================================================================
// sb_lag_out.sv : natural-order read-out of a transformed bank
// ===========================================================================

module sb_lag_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        start,
    output logic        active,
    output logic        read_enable,
    output logic [8:0]  read_address,
    input  logic [31:0] read_data,
    output logic        stream_valid,
    output logic [8:0]  stream_index,
    output logic [31:0] stream_data,
    output logic        done
);

    // Bank read latency from request to data
    localparam int READ_LATENCY = 3;

    logic [8:0] read_index;
    logic       issuing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing    <= 1'b0;
            read_index <= 9'd0;
        end else if (clear) begin
            issuing    <= 1'b0;
            read_index <= 9'd0;
        end else if (start) begin
            issuing    <= 1'b1;
            read_index <= 9'd0;
        end else if (issuing) begin
            issuing    <= (read_index != 9'd511);
            read_index <= read_index + 9'd1;
        end
    end

    // Result m lies at address bitrev9(m)
    assign read_enable = issuing;
    always_comb begin
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            read_address[bit_index] = read_index[8 - bit_index];
        end
    end

    // Return pipeline
    logic [READ_LATENCY-1:0] pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= '0;
            stream_index <= 9'd0;
        end else if (clear) begin
            pending      <= '0;
            stream_index <= 9'd0;
        end else begin
            pending <= {pending[READ_LATENCY-2:0], issuing};
            if (start) begin
                stream_index <= 9'd0;
            end else if (stream_valid) begin
                stream_index <= stream_index + 9'd1;
            end
        end
    end

    assign stream_valid = pending[READ_LATENCY-1];
    assign stream_data  = read_data;
    assign done         = stream_valid & (stream_index == 9'd511);
    assign active       = issuing | (|pending);

endmodule
