// ===========================================================================
// partition_relay.sv : one register stage on a partition's buses
// ===========================================================================

module partition_relay (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sb_valid_in,
    input  logic        sb_first_in,
    input  logic [23:0] sb_data_in,
    input  logic        cfg_valid_in,
    input  logic        cfg_kind_in,
    input  logic [8:0]  cfg_addr_in,
    input  logic [31:0] cfg_data_in,
    input  logic        ctl_valid_in,
    input  logic [1:0]  ctl_op_in,
    input  logic [6:0]  ctl_doppler_in,

    output logic        sb_valid,
    output logic        sb_first,
    output logic [23:0] sb_data,
    output logic        cfg_valid,
    output logic        cfg_kind,
    output logic [8:0]  cfg_addr,
    output logic [31:0] cfg_data,
    output logic        ctl_valid,
    output logic [1:0]  ctl_op,
    output logic [6:0]  ctl_doppler,

    input  logic        cfg_ready_in,
    input  logic        ctl_ready_in,
    input  logic        ctl_busy_in,
    input  logic        ctl_block_ready_in,
    input  logic        lag_valid_in,
    input  logic [31:0] lag_data_in,

    output logic        cfg_ready,
    output logic        ctl_ready,
    output logic        ctl_busy,
    output logic        ctl_block_ready,
    output logic        lag_valid,
    output logic [31:0] lag_data
);

    // strobes and flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_valid        <= 1'b0;
            sb_first        <= 1'b0;
            cfg_valid       <= 1'b0;
            ctl_valid       <= 1'b0;
            cfg_ready       <= 1'b0;
            ctl_ready       <= 1'b0;
            ctl_busy        <= 1'b0;
            ctl_block_ready <= 1'b0;
            lag_valid       <= 1'b0;
        end else begin
            sb_valid        <= sb_valid_in;
            sb_first        <= sb_first_in;
            cfg_valid       <= cfg_valid_in;
            ctl_valid       <= ctl_valid_in;
            cfg_ready       <= cfg_ready_in;
            ctl_ready       <= ctl_ready_in;
            ctl_busy        <= ctl_busy_in;
            ctl_block_ready <= ctl_block_ready_in;
            lag_valid       <= lag_valid_in;
        end
    end

    // data
    always_ff @(posedge clk) begin
        sb_data     <= sb_data_in;
        cfg_kind    <= cfg_kind_in;
        cfg_addr    <= cfg_addr_in;
        cfg_data    <= cfg_data_in;
        ctl_op      <= ctl_op_in;
        ctl_doppler <= ctl_doppler_in;
        lag_data    <= lag_data_in;
    end

endmodule
