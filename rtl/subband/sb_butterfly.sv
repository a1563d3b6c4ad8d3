// ===========================================================================
// sb_butterfly.sv : radix-2 engine in fused stage pairs, two banks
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

    // Stages 2p and 2p + 1 run as pair p on groups of four words, which
    // differ in the bits of spans 256 >> 2p and 128 >> 2p. Each 8-cycle
    // slot takes groups 2d and 2d + 1 of the pair: first-stage butterflies
    // of both groups in cycles 0 to 3, which read the banks, then their
    // second-stage butterflies in cycles 4 to 7, which write them.

    // Cycles from a butterfly's issue to its write request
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

    function automatic logic [8:0] span(input logic [3:0] stage);
        return 9'd256 >> stage;
    endfunction

    // Group bits below the pair's span bits
    function automatic logic [6:0] low_mask(input logic [1:0] pair);
        return 7'h7f >> {pair, 1'b0};
    endfunction

    // Lowest word of a group, the group index with zeros inserted at the
    // span bits 8 - 2p and 7 - 2p
    function automatic logic [8:0] group_base(input logic [1:0] pair,
                                              input logic [6:0] group);
        return {group & ~low_mask(pair), 2'b00} | {2'b00, group & low_mask(pair)};
    endfunction

    // Issue count n = {stage, count} of stages 0 to 7 names pair n[10:9],
    // group {n[8:3], n[1]}, second stage n[2] and butterfly n[0]
    logic [1:0] issue_pair;
    logic [6:0] issue_group;
    logic       issue_second;
    logic       issue_inner;
    logic [3:0] slot_stage;
    logic [8:0] outer_span;
    logic [8:0] inner_span;

    assign issue_pair   = issue_stage[2:1];
    assign issue_group  = {issue_stage[0], issue_count[7:3], issue_count[1]};
    assign issue_second = ~issue_final & issue_count[2];
    assign issue_inner  = issue_count[0];
    assign slot_stage   = issue_final ? issue_stage : {1'b0, issue_pair, issue_count[2]};
    assign outer_span   = span({1'b0, issue_pair, 1'b0});
    assign inner_span   = span({1'b0, issue_pair, 1'b1});

    // First-stage reads of words a and a + 256 >> 2p, or stage 8's 2g and
    // 2g + 1
    logic [8:0] issue_base;
    logic       bank_read;
    logic [8:0] read_word_a;
    logic [8:0] read_word_b;
    logic       read_parity;

    assign issue_base  = group_base(issue_pair, issue_group);
    assign bank_read   = issue & ~issue_second;
    assign read_word_a = issue_final ? {issue_count, 1'b0} : (issue_base | (issue_inner ? inner_span : 9'd0));
    assign read_word_b = read_word_a | (issue_final ? 9'd1 : outer_span);
    assign read_parity = ^read_word_a;

    // Twiddle index 4 t 2^q, carried without its constant bits. The first
    // stage has t = base + n[0] 128 >> 2p and the second t = base, both
    // modulo their span.
    logic [7:0] twiddle_base;
    logic [7:0] twiddle_step;

    assign twiddle_base = 8'({1'b0, issue_group & low_mask(issue_pair)}) << {issue_pair, 1'b0};
    assign twiddle_step = issue_second ? {twiddle_base[6:0], 1'b0} : {issue_inner, twiddle_base[6:0]};

    // =======================================================================
    // Pipeline timing
    // =======================================================================

    logic [WRITE_DELAY:1] main_flight;
    logic [FINAL_DELAY:1] final_flight;
    logic [WRITE_DELAY:1] second_flight;
    logic [WRITE_DELAY:1] inner_flight;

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

    // Bank of the upper word, the butterfly's stage and its scale bit,
    // along the pipeline
    logic       issue_halve;
    logic [3:1] parity_flight;
    logic [6:1] halve_flight;

    assign issue_halve = |(scale & (9'd1 << slot_stage));

    always_ff @(posedge clk) begin
        parity_flight <= {parity_flight[2:1], read_parity};
        halve_flight  <= {halve_flight[5:1], issue_halve};
        second_flight <= {second_flight[WRITE_DELAY-1:1], issue & issue_second};
        inner_flight  <= {inner_flight[WRITE_DELAY-1:1], issue_inner};
    end

    // Twiddle lookup, timed to reach the multiplier with the difference
    logic [7:0] twiddle_issued;
    logic [7:0] twiddle_delayed;

    always_ff @(posedge clk) begin
        if (issue & ~issue_final) begin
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

    // Operands from the banks, or a second-stage butterfly's from the
    // first stage's results (defined under Group results)
    logic [31:0]        bank_read_data [2];
    logic [31:0]        group_a;
    logic [31:0]        group_b;
    logic [31:0]        word_a;
    logic [31:0]        word_b;
    logic signed [16:0] difference_re;
    logic signed [16:0] difference_im;

    assign word_a        = second_flight[3] ? group_a : (parity_flight[3] ? bank_read_data[1] : bank_read_data[0]);
    assign word_b        = second_flight[3] ? group_b : (parity_flight[3] ? bank_read_data[0] : bank_read_data[1]);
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

    // Taken from a register, because the shift sets the depth of the
    // multiplier's rounding
    always_ff @(posedge clk) begin
        lower_halve <= main_flight[5] & halve_flight[5];
    end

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

    // =======================================================================
    // Group results
    // =======================================================================

    // A first-stage butterfly issued in cycle c leaves A' in upper_result at
    // c + 5 and B' in the multiplier's output at c + 7. Butterfly 0 of a
    // group is issued 4 cycles before the group's second stage, so its A'
    // is in upper_aligned and its B' in lower_held, while butterfly 1's A'
    // is in upper_delayed and its B' still at the multiplier's output.
    logic [31:0] lower_held;

    always_ff @(posedge clk) begin
        if (main_flight[WRITE_DELAY] & ~second_flight[WRITE_DELAY] & ~inner_flight[WRITE_DELAY]) begin
            lower_held <= {lower_re, lower_im};
        end
    end

    assign group_a = inner_flight[3] ? lower_held : upper_aligned;
    assign group_b = inner_flight[3] ? {lower_re, lower_im} : upper_delayed;

    // =======================================================================
    // Stream read-out
    // =======================================================================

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

    // Only second-stage butterflies write. They leave in issue order, so
    // write count {pair, group, butterfly} names their words: A' to word
    // base + n[0] 256 >> 2p and B' to that word + 128 >> 2p.
    logic       engine_write;
    logic [9:0] write_index;
    logic [1:0] write_pair;
    logic [8:0] write_word_a;
    logic [8:0] write_word_b;
    logic       write_parity;

    assign engine_write = main_flight[WRITE_DELAY] & second_flight[WRITE_DELAY];
    assign write_pair   = write_index[9:8];
    assign write_word_a = group_base(write_pair, write_index[7:1]) |
                          (write_index[0] ? span({1'b0, write_pair, 1'b0}) : 9'd0);
    assign write_word_b = write_word_a | span({1'b0, write_pair, 1'b1});
    assign write_parity = ^write_word_a;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 10'd0;
        end else if (clear | start) begin
            write_index <= 10'd0;
        end else if (engine_write) begin
            write_index <= write_index + 10'd1;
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
                read_enable  <= bank_read;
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
            if (bank_read) begin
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

    // Write count of word w in pair p, {p, group, w[8 - 2p]}
    function automatic logic [9:0] write_position(input logic [1:0] pair,
                                                  input logic [8:0] word);
        logic [8:0] below;
        logic [6:0] group;
        below = {2'b00, low_mask(pair)};
        group = 7'(((word >> 2) & ~below) | (word & below));
        return {pair, group, |(word & span({1'b0, pair, 1'b0}))};
    endfunction

    // A read of pair p + 1 or of stage 8 needs the word's write in pair p
    // issued in an earlier cycle, so that the bank takes it first. During
    // stage 8 a write count back at pair 0 has passed all 1,024 writes.
    logic [1:0] source_pair;
    logic       checked_read;
    logic       writes_passed;

    assign source_pair   = issue_final ? 2'd3 : issue_pair - 2'd1;
    assign checked_read  = bank_read & (issue_final | (issue_pair != 2'd0));
    assign writes_passed = issue_final & (write_pair == 2'd0);

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!checked_read || writes_passed || (write_index > write_position(source_pair, read_word_a)))
                else $error("read of word %0d before the pair before wrote it", read_word_a);
            assert (!checked_read || writes_passed || (write_index > write_position(source_pair, read_word_b)))
                else $error("read of word %0d before the pair before wrote it", read_word_b);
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
