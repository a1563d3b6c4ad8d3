// ===========================================================================
// sb_butterfly.sv : radix-2 transform engine and bank ping-pong
// ===========================================================================

module sb_butterfly #(
    parameter int BFLY_CYCLES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // Transform control
    input  logic        start,
    input  logic        inverse,
    input  logic        transform_bank,
    input  logic [8:0]  scale,
    output logic        done,

    // Service port of the other units
    input  logic        service_bank,
    input  logic        capture_write,
    input  logic [8:0]  capture_address,
    input  logic [31:0] capture_data,
    input  logic        product_write,
    input  logic [8:0]  product_address,
    input  logic [31:0] product_data,
    input  logic        service_read,
    input  logic [8:0]  service_read_address,
    output logic [31:0] service_read_data
);

    // The engine reads both words of a butterfly in one cycle and writes
    // both results in another, so the two ports of one bank carry exactly
    // one butterfly every two cycles.
    if (BFLY_CYCLES != 2) begin : unsupported_rate
        $error("sb_butterfly supports BFLY_CYCLES = 2 only");
    end

    // Cycles from a read request to its write request
    localparam int WRITE_DELAY = 9;

    // Cycles between the last read of a stage and the first of the next.
    // The next stage must read after the last write of this one reaches
    // the macro.
    localparam int STAGE_GAP = WRITE_DELAY + 1;

    // =======================================================================
    // Issue of butterflies
    // =======================================================================

    logic       issuing;
    logic       busy;
    logic [3:0] issue_stage;
    logic [7:0] issue_count;
    logic [3:0] issue_wait;
    logic       issue;
    logic       stage_last;

    assign issue      = issuing & (issue_wait == 4'd0);
    assign stage_last = (issue_count == 8'd255);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing     <= 1'b0;
            issue_stage <= 4'd0;
            issue_count <= 8'd0;
            issue_wait  <= 4'd0;
        end else if (clear) begin
            issuing     <= 1'b0;
            issue_stage <= 4'd0;
            issue_count <= 8'd0;
            issue_wait  <= 4'd0;
        end else if (start) begin
            issuing     <= 1'b1;
            issue_stage <= 4'd0;
            issue_count <= 8'd0;
            issue_wait  <= 4'd0;
        end else if (issue) begin
            issue_count <= issue_count + 8'd1;
            if (stage_last) begin
                issue_stage <= issue_stage + 4'd1;
                issue_wait  <= 4'(STAGE_GAP - 1);
                issuing     <= (issue_stage != 4'd8);
            end else begin
                issue_wait  <= 4'(BFLY_CYCLES - 1);
            end
        end else if (issue_wait != 4'd0) begin
            issue_wait <= issue_wait - 4'd1;
        end
    end

    // Upper word a = 2 h g + t with span h = 256 / 2^q, which is the count
    // with a zero inserted at the span bit
    function automatic logic [8:0] upper_address(input logic [3:0] stage,
                                                 input logic [7:0] count);
        logic [7:0] low_mask;
        low_mask = 8'hff >> stage;
        return {count & ~low_mask, 1'b0} | {1'b0, count & low_mask};
    endfunction

    function automatic logic [8:0] span(input logic [3:0] stage);
        return 9'd256 >> stage;
    endfunction

    logic [8:0] read_address_a;
    logic [8:0] read_address_b;
    logic [7:0] twiddle_step;

    assign read_address_a = upper_address(issue_stage, issue_count);
    assign read_address_b = read_address_a | span(issue_stage);

    // Twiddle index 4 t 2^q, carried without its constant bits
    assign twiddle_step = 8'(issue_count << issue_stage);

    // =======================================================================
    // Pipeline timing
    // =======================================================================

    logic [WRITE_DELAY:1] in_flight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else if (clear) begin
            in_flight <= '0;
        end else begin
            in_flight <= {in_flight[WRITE_DELAY-1:1], issue};
        end
    end

    // Twiddle lookup, timed to reach the multiplier with the difference
    logic [7:0]         twiddle_issued;
    logic [7:0]         twiddle_delayed;
    logic signed [15:0] twiddle_cosine;
    logic signed [15:0] twiddle_sine;

    always_ff @(posedge clk) begin
        if (issue) begin
            twiddle_issued <= twiddle_step;
        end
        if (in_flight[1]) begin
            twiddle_delayed <= twiddle_issued;
        end
    end

    sb_twiddle_rom u_twiddle (
        .clk    (clk),
        .index  ({1'b0, twiddle_delayed, 2'b00}),
        .cosine (twiddle_cosine),
        .sine   (twiddle_sine)
    );

    // =======================================================================
    // Sum and difference
    // =======================================================================

    logic [31:0]        engine_data_a;
    logic [31:0]        engine_data_b;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [16:0] difference_re;
    logic signed [16:0] difference_im;

    always_ff @(posedge clk) begin
        if (in_flight[3]) begin
            sum_re        <= 17'(signed'(engine_data_a[31:16])) + 17'(signed'(engine_data_b[31:16]));
            sum_im        <= 17'(signed'(engine_data_a[15:0]))  + 17'(signed'(engine_data_b[15:0]));
            difference_re <= 17'(signed'(engine_data_a[31:16])) - 17'(signed'(engine_data_b[31:16]));
            difference_im <= 17'(signed'(engine_data_a[15:0]))  - 17'(signed'(engine_data_b[15:0]));
        end
    end

    // =======================================================================
    // Stage scaling
    // =======================================================================

    // The stage of the writes changes only after the last write of a stage,
    // so it also names the stage of every butterfly still in the pipeline.
    logic [3:0] write_stage;
    logic [7:0] write_count;
    logic       halve;

    assign halve = |(scale & (9'd1 << write_stage));

    // Upper result sat16(rnd(A + B, sc))
    function automatic logic [15:0] scale_sum(input logic signed [16:0] value,
                                              input logic               round);
        logic signed [17:0] rounded;
        rounded = round ? ((18'(value) + 18'sd1) >>> 1) : 18'(value);
        if (rounded > 18'sd32767) begin
            return 16'h7fff;
        end else if (rounded < -18'sd32768) begin
            return 16'h8000;
        end
        return rounded[15:0];
    endfunction

    logic [31:0] upper_result;
    logic [31:0] upper_delayed;

    always_ff @(posedge clk) begin
        if (in_flight[5]) begin
            upper_result <= {scale_sum(sum_re, halve), scale_sum(sum_im, halve)};
        end
        if (in_flight[7]) begin
            upper_delayed <= upper_result;
        end
    end

    // Lower result sat16(rnd((A - B) W, 14 + sc))
    logic signed [15:0] lower_re;
    logic signed [15:0] lower_im;

    sb_complex_multiply #(
        .X_WIDTH (17)
    ) u_multiply (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (in_flight[4]),
        .conjugate (~inverse),
        .shift     (halve ? 5'd15 : 5'd14),
        .x_re      (difference_re),
        .x_im      (difference_im),
        .y_re      (twiddle_cosine),
        .y_im      (twiddle_sine),
        .z_re      (lower_re),
        .z_im      (lower_im)
    );

    // =======================================================================
    // Write-back
    // =======================================================================

    logic       engine_write;
    logic [8:0] write_address_a;
    logic [8:0] write_address_b;

    assign engine_write    = in_flight[WRITE_DELAY];
    assign write_address_a = upper_address(write_stage, write_count);
    assign write_address_b = write_address_a | span(write_stage);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stage <= 4'd0;
            write_count <= 8'd0;
        end else if (clear | start) begin
            write_stage <= 4'd0;
            write_count <= 8'd0;
        end else if (engine_write) begin
            write_count <= write_count + 8'd1;
            if (write_count == 8'd255) begin
                write_stage <= write_stage + 4'd1;
            end
        end
    end

    assign done = engine_write & (write_count == 8'd255) & (write_stage == 4'd8);
    assign busy = issuing | (|in_flight);

    // =======================================================================
    // Bank ports
    // =======================================================================

    // Every macro input is driven from a flop after the selection, and the
    // read data returns through the wrapper flop, three cycles after the
    // request.
    // Capture always fills bank 0
    logic        service_write;
    logic        service_write_bank;
    logic [8:0]  service_write_address;
    logic [31:0] service_write_data;

    assign service_write         = capture_write | product_write;
    assign service_write_bank    = capture_write ? 1'b0 : service_bank;
    assign service_write_address = capture_write ? capture_address : product_address;
    assign service_write_data    = capture_write ? capture_data : product_data;

    logic        engine_read;
    logic        engine_access;

    assign engine_read   = issue;
    assign engine_access = engine_read | engine_write;

    logic [31:0] port_a_read_data [2];
    logic [31:0] port_b_read_data [2];

    for (genvar bank = 0; bank < 2; bank++) begin : banks
        logic        engine_owns;
        logic        port_a_enable;
        logic        port_a_write;
        logic [8:0]  port_a_address;
        logic [31:0] port_a_data;
        logic        port_b_enable;
        logic        port_b_write;
        logic [8:0]  port_b_address;
        logic [31:0] port_b_data;

        assign engine_owns = busy & (transform_bank == 1'(bank));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                port_a_enable <= 1'b0;
                port_a_write  <= 1'b0;
                port_b_enable <= 1'b0;
                port_b_write  <= 1'b0;
            end else if (engine_owns) begin
                port_a_enable <= engine_access;
                port_a_write  <= engine_write;
                port_b_enable <= engine_access;
                port_b_write  <= engine_write;
            end else begin
                port_a_enable <= service_write & (service_write_bank == 1'(bank));
                port_a_write  <= 1'b1;
                port_b_enable <= service_read & (service_bank == 1'(bank));
                port_b_write  <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (engine_owns) begin
                port_a_address <= engine_write ? write_address_a : read_address_a;
                port_a_data    <= upper_delayed;
                port_b_address <= engine_write ? write_address_b : read_address_b;
                port_b_data    <= {lower_re, lower_im};
            end else begin
                port_a_address <= service_write_address;
                port_a_data    <= service_write_data;
                port_b_address <= service_read_address;
                port_b_data    <= '0;
            end
        end

        sram_2p_512x32 u_bank (
            .clk      (clk),
            .a_enable (port_a_enable),
            .a_write  (port_a_write),
            .a_addr   (port_a_address),
            .a_wdata  (port_a_data),
            .a_rdata  (port_a_read_data[bank]),
            .b_enable (port_b_enable),
            .b_write  (port_b_write),
            .b_addr   (port_b_address),
            .b_wdata  (port_b_data),
            .b_rdata  (port_b_read_data[bank])
        );
    end

    // Read data selection, delayed to meet the returning words
    logic [1:0] engine_bank_delay;
    logic [1:0] service_bank_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_bank_delay  <= 2'd0;
            service_bank_delay <= 2'd0;
        end else begin
            engine_bank_delay  <= {engine_bank_delay[0], transform_bank};
            service_bank_delay <= {service_bank_delay[0], service_bank};
        end
    end

    assign engine_data_a     = port_a_read_data[engine_bank_delay[1]];
    assign engine_data_b     = port_b_read_data[engine_bank_delay[1]];
    assign service_read_data = port_b_read_data[service_bank_delay[1]];

endmodule
