// ===========================================================================
// sb_butterfly.sv : full-rate radix-2 engine over two split banks
// ===========================================================================

module sb_butterfly #(
    parameter int BFLY_CYCLES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // Transform control
    input  logic        start,
    input  logic        inverse,
    input  logic        region,
    input  logic [8:0]  scale,
    output logic        busy,
    output logic        main_stages,

    // Stage 8 results, two a butterfly
    output logic        stream_valid,
    output logic        stream_last,
    output logic [8:0]  stream_bin,
    output logic [31:0] stream_data,

    // Block capture into region 0
    input  logic        capture_write,
    input  logic [8:0]  capture_address,
    input  logic [31:0] capture_data,

    // Product words, written from the multiplier
    input  logic        product_write,
    input  logic        product_region,
    input  logic [8:0]  product_word,

    // Phase multiply of the product
    input  logic        twiddle_request,
    input  logic [10:0] twiddle_index,
    input  logic        multiply_request,
    input  logic [15:0] multiply_re,
    input  logic [15:0] multiply_im
);

    if (BFLY_CYCLES != 1) begin : unsupported_rate
        $error("sb_butterfly supports BFLY_CYCLES = 1 only");
    end

    // Word a of a transform lies in bank ^a at {region, a[8:1]}. The two
    // words of a butterfly differ in one address bit, so each bank gives
    // one of them. Port a of each bank only writes and port b only reads.

    // Cycles from a read request to its write request
    localparam int WRITE_DELAY = 7;

    // Cycles from a stage 8 read request to the second of its results
    localparam int FINAL_DELAY = 6;

    // =======================================================================
    // Issue of butterflies
    // =======================================================================

    // Stage 8 issues in every second cycle
    logic       issuing;
    logic [3:0] issue_stage;
    logic [7:0] issue_count;
    logic       issue_pause;
    logic       issue;
    logic       issue_final;
    logic       stage_last;

    assign issue_final = issue_stage[3];
    assign issue       = issuing & ~issue_pause;
    assign stage_last  = (issue_count == 8'd255);
    assign main_stages = issuing & ~issue_final;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing     <= 1'b0;
            issue_stage <= 4'd0;
            issue_count <= 8'd0;
            issue_pause <= 1'b0;
        end else if (clear) begin
            issuing     <= 1'b0;
            issue_stage <= 4'd0;
            issue_count <= 8'd0;
            issue_pause <= 1'b0;
        end else if (start) begin
            issuing     <= 1'b1;
            issue_stage <= 4'd0;
            issue_count <= 8'd0;
            issue_pause <= 1'b0;
        end else if (issue) begin
            issue_count <= issue_count + 8'd1;
            issue_pause <= issue_final;
            if (stage_last) begin
                issue_stage <= issue_stage + 4'd1;
                issuing     <= ~issue_final;
            end
        end else begin
            issue_pause <= 1'b0;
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

    logic [8:0] read_word_a;
    logic [8:0] read_word_b;
    logic       read_parity;
    logic [7:0] twiddle_step;

    assign read_word_a = upper_address(issue_stage, issue_count);
    assign read_word_b = read_word_a | span(issue_stage);
    assign read_parity = ^read_word_a;

    // Twiddle index 4 t 2^q, carried without its constant bits
    assign twiddle_step = 8'(issue_count << issue_stage);

    // =======================================================================
    // Pipeline timing
    // =======================================================================

    logic [WRITE_DELAY:1] main_flight;
    logic [FINAL_DELAY:1] final_flight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_flight  <= '0;
            final_flight <= '0;
        end else if (clear) begin
            main_flight  <= '0;
            final_flight <= '0;
        end else begin
            main_flight  <= {main_flight[WRITE_DELAY-1:1], issue & ~issue_final};
            final_flight <= {final_flight[FINAL_DELAY-1:1], issue & issue_final};
        end
    end

    assign busy = issuing | (|main_flight) | (|final_flight);

    // Bank of the upper word and the stage's scale bit, along the pipeline
    logic       issue_halve;
    logic [3:1] parity_flight;
    logic [6:1] halve_flight;

    assign issue_halve = |(scale & (9'd1 << issue_stage));

    always_ff @(posedge clk) begin
        parity_flight <= {parity_flight[2:1], read_parity};
        halve_flight  <= {halve_flight[5:1], issue_halve};
    end

    // Twiddle lookup, timed to reach the multiplier with the difference
    logic [7:0] twiddle_issued;
    logic [7:0] twiddle_delayed;

    always_ff @(posedge clk) begin
        if (issue) begin
            twiddle_issued <= twiddle_step;
        end
        if (main_flight[1]) begin
            twiddle_delayed <= twiddle_issued;
        end
    end

    // =======================================================================
    // Shared twiddle table and multiplier
    // =======================================================================

    // The product's phase multiply takes the table and the multiplier only
    // outside stages 0 to 7, so a request never waits. The table answers
    // two cycles after the index and the multiplier three cycles after its
    // operands. The forward transform reads the table conjugated.
    logic [10:0]        table_index;
    logic               table_conjugate;
    logic signed [15:0] twiddle_cosine;
    logic signed [15:0] twiddle_sine;

    assign table_index     = twiddle_request ? twiddle_index : {1'b0, twiddle_delayed, 2'b00};
    assign table_conjugate = ~twiddle_request & ~inverse;

    sb_twiddle_rom u_twiddle (
        .clk       (clk),
        .index     (table_index),
        .conjugate (table_conjugate),
        .cosine    (twiddle_cosine),
        .sine      (twiddle_sine)
    );

    logic [31:0]        bank_read_data [2];
    logic [31:0]        word_a;
    logic [31:0]        word_b;
    logic signed [16:0] difference_re;
    logic signed [16:0] difference_im;

    assign word_a        = parity_flight[3] ? bank_read_data[1] : bank_read_data[0];
    assign word_b        = parity_flight[3] ? bank_read_data[0] : bank_read_data[1];
    assign difference_re = 17'(signed'(word_a[31:16])) - 17'(signed'(word_b[31:16]));
    assign difference_im = 17'(signed'(word_a[15:0]))  - 17'(signed'(word_b[15:0]));

    logic signed [16:0] operand_re;
    logic signed [16:0] operand_im;

    always_ff @(posedge clk) begin
        if (multiply_request) begin
            operand_re <= 17'(signed'(multiply_re));
            operand_im <= 17'(signed'(multiply_im));
        end else if (main_flight[3]) begin
            operand_re <= difference_re;
            operand_im <= difference_im;
        end
    end

    // Lower result sat16(rnd((A - B) W, 14 + sc)), or the product's
    // sat16(rnd(v T, 14))
    logic               lower_halve;
    logic signed [15:0] lower_re;
    logic signed [15:0] lower_im;

    assign lower_halve = main_flight[6] & halve_flight[6];

    sb_complex_multiply #(
        .X_WIDTH   (17),
        .CONJUGATE (1'b0)
    ) u_multiply (
        .clk   (clk),
        .x_re  (operand_re),
        .x_im  (operand_im),
        .y_re  (twiddle_cosine),
        .y_im  (twiddle_sine),
        .shift ({4'b0111, lower_halve}),
        .z_re  (lower_re),
        .z_im  (lower_im)
    );

    // =======================================================================
    // Sum and stage 8 difference
    // =======================================================================

    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [16:0] final_re;
    logic signed [16:0] final_im;

    always_ff @(posedge clk) begin
        if (main_flight[3] | final_flight[3]) begin
            sum_re <= 17'(signed'(word_a[31:16])) + 17'(signed'(word_b[31:16]));
            sum_im <= 17'(signed'(word_a[15:0]))  + 17'(signed'(word_b[15:0]));
        end
        if (final_flight[3]) begin
            final_re <= difference_re;
            final_im <= difference_im;
        end
    end

    // =======================================================================
    // Upper result and stage 8 results
    // =======================================================================

    // sat16(rnd(x, sc)). With the twiddle 1 of stage 8, rnd((A - B) 2^14,
    // 14 + sc) equals rnd(A - B, sc), so its lower result needs no
    // multiplier and is rounded here in the cycle after the upper one.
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

    logic               round_lower;
    logic signed [16:0] round_re;
    logic signed [16:0] round_im;
    logic               round_halve;
    logic [31:0]        upper_result;
    logic [31:0]        upper_delayed;
    logic [31:0]        upper_aligned;

    assign round_lower = final_flight[5];
    assign round_re    = round_lower ? final_re : sum_re;
    assign round_im    = round_lower ? final_im : sum_im;
    assign round_halve = round_lower ? halve_flight[5] : halve_flight[4];

    always_ff @(posedge clk) begin
        if (main_flight[4] | final_flight[4] | final_flight[5]) begin
            upper_result <= {scale_sum(round_re, round_halve), scale_sum(round_im, round_halve)};
        end
        if (main_flight[5]) begin
            upper_delayed <= upper_result;
        end
        if (main_flight[6]) begin
            upper_aligned <= upper_delayed;
        end
    end

    // Word 2g of stage 8 is bin bitrev8(g) and word 2g + 1 is bin
    // 256 + bitrev8(g)
    logic [8:0] stream_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_index <= 9'd0;
        end else if (clear | start) begin
            stream_index <= 9'd0;
        end else if (stream_valid) begin
            stream_index <= stream_index + 9'd1;
        end
    end

    always_comb begin
        stream_bin[8] = stream_index[0];
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            stream_bin[bit_index] = stream_index[8 - bit_index];
        end
    end

    assign stream_valid = final_flight[5] | final_flight[6];
    assign stream_last  = stream_valid & (stream_index == 9'd511);
    assign stream_data  = upper_result;

    // =======================================================================
    // Write-back of stages 0 to 7
    // =======================================================================

    // Writes leave in issue order, so a count of them names their words
    logic       engine_write;
    logic [2:0] write_stage;
    logic [7:0] write_count;
    logic [8:0] write_word_a;
    logic [8:0] write_word_b;
    logic       write_parity;

    assign engine_write = main_flight[WRITE_DELAY];
    assign write_word_a = upper_address({1'b0, write_stage}, write_count);
    assign write_word_b = write_word_a | span({1'b0, write_stage});
    assign write_parity = ^write_word_a;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stage <= 3'd0;
            write_count <= 8'd0;
        end else if (clear | start) begin
            write_stage <= 3'd0;
            write_count <= 8'd0;
        end else if (engine_write) begin
            write_count <= write_count + 8'd1;
            if (write_count == 8'd255) begin
                write_stage <= write_stage + 3'd1;
            end
        end
    end

    // =======================================================================
    // Bank ports
    // =======================================================================

    // Capture and product words
    logic        service_write;
    logic        service_region;
    logic [8:0]  service_word;
    logic [31:0] service_data;
    logic        service_parity;

    assign service_write  = capture_write | product_write;
    assign service_region = capture_write ? 1'b0 : product_region;
    assign service_word   = capture_write ? capture_address : product_word;
    assign service_data   = capture_write ? capture_data : {lower_re, lower_im};
    assign service_parity = ^service_word;

    // Every macro input is driven from a flop after the selection, and the
    // read data returns through the wrapper flop, three cycles after the
    // request.
    for (genvar bank = 0; bank < 2; bank++) begin : banks
        logic        upper_here;
        logic        write_enable;
        logic [8:0]  write_address;
        logic [31:0] write_data;
        logic        read_enable;
        logic [8:0]  read_address;
        logic [31:0] unused_read_data;

        assign upper_here = (write_parity == 1'(bank));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_enable <= 1'b0;
                read_enable  <= 1'b0;
            end else begin
                write_enable <= engine_write | (service_write & (service_parity == 1'(bank)));
                read_enable  <= issue;
            end
        end

        always_ff @(posedge clk) begin
            if (engine_write) begin
                write_address <= {region, upper_here ? write_word_a[8:1] : write_word_b[8:1]};
                write_data    <= upper_here ? upper_aligned : {lower_re, lower_im};
            end else begin
                write_address <= {service_region, service_word[8:1]};
                write_data    <= service_data;
            end
            if (issue) begin
                read_address <= {region, (read_parity == 1'(bank)) ? read_word_a[8:1] : read_word_b[8:1]};
            end
        end

        sram_2p_512x32 u_bank (
            .clk      (clk),
            .a_enable (write_enable),
            .a_write  (1'b1),
            .a_addr   (write_address),
            .a_wdata  (write_data),
            .a_rdata  (unused_read_data),
            .b_enable (read_enable),
            .b_write  (1'b0),
            .b_addr   (read_address),
            .b_wdata  (32'd0),
            .b_rdata  (bank_read_data[bank])
        );
    end

    // =======================================================================
    // Schedule checks
    // =======================================================================

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(twiddle_request && main_stages))
                else $error("product twiddle lookup while stages 0 to 7 issue");
            assert (!(multiply_request && main_stages))
                else $error("product multiply while stages 0 to 7 issue");
            assert (!(twiddle_request && main_flight[2]))
                else $error("product and butterfly claim the twiddle table in one cycle");
            assert (!(multiply_request && main_flight[3]))
                else $error("product and butterfly claim the multiplier in one cycle");
            assert (!(service_write && engine_write))
                else $error("capture or product write beside a butterfly write");
        end
    end

endmodule
