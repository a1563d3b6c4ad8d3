// ===========================================================================
// partition_relay.sv : one register stage on a partition's buses
// ===========================================================================

module partition_relay (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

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
    input  logic        sb_load_in,
    input  logic        cfg_load_in,
    input  logic        ctl_load_in,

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

    // =======================================================================
    // Clock gates
    // =======================================================================

    // Each source loads its registers in a known cycle, so the gate of
    // each group opens in the cycle after that load and in the cycle after
    // a valid, which is when the relay loads or clears. The enables are
    // open during reset, so the unreset data registers follow their
    // sources as the free-running stage did.
    logic sample_open;
    logic config_open;
    logic command_open;
    logic result_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_open  <= 1'b1;
            config_open  <= 1'b1;
            command_open <= 1'b1;
            result_hold  <= 1'b1;
        end else begin
            sample_open  <= sb_load_in | sb_valid_in;
            config_open  <= cfg_load_in | cfg_valid_in;
            command_open <= ctl_load_in | ctl_valid_in;
            result_hold  <= lag_valid_in;
        end
    end

    // The partition gives no notice of its first result, so the result
    // gate opens on the partition's own pin register and holds one cycle
    // longer for the falling valid.
    logic result_open;

    assign result_open = lag_valid_in | result_hold;

    logic sample_clk;
    logic config_clk;
    logic command_clk;
    logic result_clk;

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (sample_open),
        .test_enable (test_enable),
        .gated_clk   (sample_clk)
    );

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_open),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (command_open),
        .test_enable (test_enable),
        .gated_clk   (command_clk)
    );

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_open),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    // =======================================================================
    // Towards the partition
    // =======================================================================

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_valid <= 1'b0;
            sb_first <= 1'b0;
        end else begin
            sb_valid <= sb_valid_in;
            sb_first <= sb_first_in;
        end
    end

    always_ff @(posedge sample_clk) begin
        sb_data <= sb_data_in;
    end

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
        end else begin
            cfg_valid <= cfg_valid_in;
        end
    end

    always_ff @(posedge config_clk) begin
        cfg_kind <= cfg_kind_in;
        cfg_addr <= cfg_addr_in;
        cfg_data <= cfg_data_in;
    end

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_valid <= 1'b0;
        end else begin
            ctl_valid <= ctl_valid_in;
        end
    end

    always_ff @(posedge command_clk) begin
        ctl_op      <= ctl_op_in;
        ctl_doppler <= ctl_doppler_in;
    end

    // =======================================================================
    // From the partition
    // =======================================================================

    // ready and busy change in any cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ready       <= 1'b0;
            ctl_ready       <= 1'b0;
            ctl_busy        <= 1'b0;
            ctl_block_ready <= 1'b0;
        end else begin
            cfg_ready       <= cfg_ready_in;
            ctl_ready       <= ctl_ready_in;
            ctl_busy        <= ctl_busy_in;
            ctl_block_ready <= ctl_block_ready_in;
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_valid <= 1'b0;
        end else begin
            lag_valid <= lag_valid_in;
        end
    end

    always_ff @(posedge result_clk) begin
        lag_data <= lag_data_in;
    end

endmodule
