// ===========================================================================
// sb_config.sv : code word writes and partition settings
// ===========================================================================

module sb_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Configuration port after the pin registers
    input  logic        request_valid,
    input  logic        request_kind,
    input  logic [8:0]  request_address,
    input  logic [31:0] request_data,
    input  logic        ready_shown,
    input  logic        ready_taken,
    output logic        ready_next,

    // Code words to the spectrum memory
    input  logic        code_grant,
    output logic        code_write,
    output logic [8:0]  code_address,
    output logic [31:0] code_data,

    // Settings
    output logic        setting_write,
    output logic [8:0]  forward_scale,
    output logic [8:0]  inverse_scale,
    output logic [4:0]  product_shift
);

    localparam logic KIND_SETTING = 1'b1;

    // =======================================================================
    // Request queue
    // =======================================================================

    // Ready leaves through a pin register, so a word can arrive in each of
    // the two cycles after ready is computed. The queue holds both when the
    // spectrum memory is claimed by the product or the forward transform.
    logic        accepted;
    logic [1:0]  count;
    logic        entry_kind    [2];
    logic [8:0]  entry_address [2];
    logic [31:0] entry_data    [2];

    assign accepted = request_valid & ready_taken;

    logic        head_kind;
    logic [8:0]  head_address;
    logic [31:0] head_data;
    logic        head_valid;
    logic        head_done;

    assign head_valid   = (count != 2'd0) | accepted;
    assign head_kind    = (count != 2'd0) ? entry_kind[0]    : request_kind;
    assign head_address = (count != 2'd0) ? entry_address[0] : request_address;
    assign head_data    = (count != 2'd0) ? entry_data[0]    : request_data;
    assign head_done    = head_valid & ((head_kind == KIND_SETTING) | code_grant);

    logic [1:0] count_next;

    always_comb begin
        count_next = count;
        if (accepted & ~head_done) begin
            count_next = count + 2'd1;
        end else if (~accepted & head_done) begin
            count_next = count - 2'd1;
        end
    end

    assign ready_next = (count_next == 2'd0) | ((count_next == 2'd1) & ~ready_shown);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else begin
            count <= count_next;
        end
    end

    // Entry 0 is the head. A word that is not executed at once joins the
    // queue behind any waiting word.
    always_ff @(posedge clk) begin
        if (head_done & (count == 2'd2)) begin
            entry_kind[0]    <= entry_kind[1];
            entry_address[0] <= entry_address[1];
            entry_data[0]    <= entry_data[1];
        end else if ((head_done & (count == 2'd1)) | (~head_done & (count == 2'd0))) begin
            entry_kind[0]    <= request_kind;
            entry_address[0] <= request_address;
            entry_data[0]    <= request_data;
        end
        if (accepted & (count_next == 2'd2)) begin
            entry_kind[1]    <= request_kind;
            entry_address[1] <= request_address;
            entry_data[1]    <= request_data;
        end
    end

    assign code_write   = head_done & (head_kind != KIND_SETTING);
    assign code_address = head_address;
    assign code_data    = head_data;

    // =======================================================================
    // Settings
    // =======================================================================

    logic settings_clk;

    assign setting_write = head_done & (head_kind == KIND_SETTING);

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (setting_write),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_scale <= 9'h0aa;
            inverse_scale <= 9'h0ff;
            product_shift <= 5'd12;
        end else begin
            case (head_address)
                9'd0    : forward_scale <= head_data[8:0];
                9'd1    : inverse_scale <= head_data[8:0];
                9'd2    : product_shift <= head_data[4:0];
                default : ;
            endcase
        end
    end

endmodule
