// ===========================================================================
// sb_capture.sv : block capture of subband samples into a bank
// ===========================================================================

module sb_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        allow,
    input  logic        sample_valid,
    input  logic        sample_first,
    input  logic [23:0] sample_data,
    output logic        active,
    output logic        started,
    output logic        done,
    output logic        write_enable,
    output logic [8:0]  write_address,
    output logic [31:0] write_data
);

    logic [8:0] index;
    logic       accept;

    // A first sample restarts the block at word 0 whatever came before
    assign started = sample_valid & sample_first & (allow | active);
    assign accept  = started | (sample_valid & active);

    assign write_enable  = accept & ~clear;
    assign write_address = started ? 9'd0 : index;
    assign write_data    = {{4{sample_data[23]}}, sample_data[23:12],
                            {4{sample_data[11]}}, sample_data[11:0]};

    assign done = write_enable & (write_address == 9'd511);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            index  <= 9'd0;
        end else if (clear) begin
            active <= 1'b0;
            index  <= 9'd0;
        end else if (accept) begin
            active <= ~done;
            index  <= write_address + 9'd1;
        end
    end

endmodule
