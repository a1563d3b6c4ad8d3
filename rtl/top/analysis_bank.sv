// ===========================================================================
// analysis_bank.sv : polyphase analysis filter and four-point DFT
// ===========================================================================

module analysis_bank (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic               dwell_start,
    input  logic               dwell_stop,
    input  logic               wiped_valid,
    input  logic signed [10:0] wiped_re,
    input  logic signed [10:0] wiped_im,
    input  logic               capture_request,
    input  logic [31:0]        capture_index,
    output logic [31:0]        sample_count,
    output logic               capture_busy,
    output logic               sb_load,
    output logic               sb_valid,
    output logic               sb_first,
    output logic [23:0]        sb_data0,
    output logic [23:0]        sb_data1,
    output logic [23:0]        sb_data2,
    output logic [23:0]        sb_data3
);

    localparam int          TAPS        = 32;
    localparam int          BRANCH_TAPS = 8;
    localparam logic [10:0] BLOCK_LAST  = 11'd2047;
    localparam logic [8:0]  OUTPUT_LAST = 9'd511;

    // prototype filter h[n]
    function automatic logic signed [7:0] prototype_tap(input logic [4:0] index);
        case (index)
            5'd0    : prototype_tap =    8'sd0;
            5'd1    : prototype_tap =   -8'sd1;
            5'd2    : prototype_tap =   -8'sd1;
            5'd3    : prototype_tap =   -8'sd1;
            5'd4    : prototype_tap =    8'sd1;
            5'd5    : prototype_tap =    8'sd4;
            5'd6    : prototype_tap =    8'sd6;
            5'd7    : prototype_tap =    8'sd4;
            5'd8    : prototype_tap =   -8'sd5;
            5'd9    : prototype_tap =  -8'sd15;
            5'd10   : prototype_tap =  -8'sd21;
            5'd11   : prototype_tap =  -8'sd12;
            5'd12   : prototype_tap =   8'sd16;
            5'd13   : prototype_tap =   8'sd58;
            5'd14   : prototype_tap =  8'sd100;
            5'd15   : prototype_tap =  8'sd127;
            5'd16   : prototype_tap =  8'sd127;
            5'd17   : prototype_tap =  8'sd100;
            5'd18   : prototype_tap =   8'sd58;
            5'd19   : prototype_tap =   8'sd16;
            5'd20   : prototype_tap =  -8'sd12;
            5'd21   : prototype_tap =  -8'sd21;
            5'd22   : prototype_tap =  -8'sd15;
            5'd23   : prototype_tap =   -8'sd5;
            5'd24   : prototype_tap =    8'sd4;
            5'd25   : prototype_tap =    8'sd6;
            5'd26   : prototype_tap =    8'sd4;
            5'd27   : prototype_tap =    8'sd1;
            5'd28   : prototype_tap =   -8'sd1;
            5'd29   : prototype_tap =   -8'sd1;
            5'd30   : prototype_tap =   -8'sd1;
            5'd31   : prototype_tap =    8'sd0;
            default : prototype_tap = 8'sd0;
        endcase
    endfunction

    // rnd(value, 8) limited to 12 bits, with the rounding half already added
    function automatic logic [11:0] shift_saturate(input logic signed [23:0] value);
        logic signed [23:0] rounded;
        rounded = value >>> 8;
        if (rounded > 24'sd2047) begin
            shift_saturate = 12'h7ff;
        end else if (rounded < -24'sd2048) begin
            shift_saturate = 12'h800;
        end else begin
            shift_saturate = rounded[11:0];
        end
    endfunction

    // -----------------------------------------------------------------------
    // Dwell samples
    // -----------------------------------------------------------------------

    logic        active;
    logic        abandon;
    logic        take;
    logic        have_sample;
    logic [31:0] sample_index;

    assign abandon      = dwell_start || dwell_stop;
    assign take         = wiped_valid && active && !dwell_start;
    assign sample_index = have_sample ? sample_count + 32'd1 : 32'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (dwell_start) begin
            active <= 1'b1;
        end else if (dwell_stop) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= '0;
            have_sample  <= 1'b0;
        end else if (dwell_start) begin
            sample_count <= '0;
            have_sample  <= 1'b0;
        end else if (take) begin
            sample_count <= sample_index;
            have_sample  <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // History
    // -----------------------------------------------------------------------

    logic signed [10:0] history_re [TAPS];
    logic signed [10:0] history_im [TAPS];
    logic [2:0]         tap_limit;

    logic history_clk;

    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_enable),
        .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
        history_re[0] <= wiped_re;
        history_im[0] <= wiped_im;
        for (int n = 1; n < TAPS; n++) begin
            history_re[n] <= history_re[n - 1];
            history_im[n] <= history_im[n - 1];
        end
    end

    // Taps older than the dwell's first sample read as zero, which clears
    // the history at dwell_start without a reset on every entry. Tap k is
    // used while k is at most tap_limit.
    assign tap_limit = (sample_index[31:5] != 27'd0) ? 3'd7 : sample_index[4:2];

    // -----------------------------------------------------------------------
    // Block capture
    // -----------------------------------------------------------------------

    logic        waiting;
    logic        in_block;
    logic [31:0] block_start;
    logic [10:0] position;
    logic        block_begin;
    logic        block_take;
    logic [10:0] block_position;
    logic        output_final;

    assign block_begin    = take && waiting && (sample_index == block_start);
    assign block_take     = block_begin || (take && in_block);
    assign block_position = block_begin ? 11'd0 : position;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting      <= 1'b0;
            in_block     <= 1'b0;
            capture_busy <= 1'b0;
            position     <= '0;
        end else if (abandon) begin
            waiting      <= 1'b0;
            in_block     <= 1'b0;
            capture_busy <= 1'b0;
        end else if (capture_request) begin
            waiting      <= 1'b1;
            capture_busy <= 1'b1;
        end else begin
            if (block_begin) begin
                waiting  <= 1'b0;
                in_block <= 1'b1;
                position <= 11'd1;
            end else if (take && in_block) begin
                in_block <= (position != BLOCK_LAST);
                position <= position + 11'd1;
            end
            if (sb_valid && output_final) begin
                capture_busy <= 1'b0;
            end
        end
    end

    logic block_start_clk;

    clock_gate u_block_start_gate (
        .clk         (clk),
        .enable      (capture_request),
        .test_enable (test_enable),
        .gated_clk   (block_start_clk)
    );

    always_ff @(posedge block_start_clk) begin
        block_start <= capture_index;
    end

    // -----------------------------------------------------------------------
    // Branch sums
    // -----------------------------------------------------------------------

    // A block sample reads the eight taps of its branch in two cycles, real
    // parts first. The next sample arrives three or more cycles later, so
    // the history holds still while it is read.

    logic               mult_valid;
    logic               mult_part;
    logic [1:0]         mult_branch;
    logic               mult_first;
    logic               mult_final;
    logic [2:0]         mult_limit;

    // multiply control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mult_valid <= 1'b0;
            mult_part  <= 1'b0;
        end else if (abandon) begin
            mult_valid <= 1'b0;
            mult_part  <= 1'b0;
        end else if (block_take) begin
            mult_valid <= 1'b1;
            mult_part  <= 1'b0;
        end else if (mult_valid && !mult_part) begin
            mult_part <= 1'b1;
        end else begin
            mult_valid <= 1'b0;
            mult_part  <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (block_take) begin
            mult_branch <= block_position[1:0];
            mult_first  <= (block_position[10:2] == 9'd0);
            mult_final  <= (block_position[10:2] == OUTPUT_LAST);
            mult_limit  <= tap_limit;
        end
    end

    // tap selection
    logic signed [10:0] operand_next [BRANCH_TAPS];

    always_comb begin
        for (int k = 0; k < BRANCH_TAPS; k++) begin
            if (3'(k) > mult_limit) begin
                operand_next[k] = '0;
            end else if (mult_part) begin
                operand_next[k] = history_im[4 * k];
            end else begin
                operand_next[k] = history_re[4 * k];
            end
        end
    end

    // operands
    // The tap selection is registered ahead of the multipliers, so that the
    // history mux and the multiply each take a cycle of their own.
    logic               operand_valid;
    logic               operand_part;
    logic [1:0]         operand_branch;
    logic               operand_first;
    logic               operand_final;
    logic signed [10:0] operand [BRANCH_TAPS];
    logic signed [7:0]  coefficient [BRANCH_TAPS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= mult_valid && !abandon;
        end
    end

    logic operand_clk;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (mult_valid),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_part   <= mult_part;
        operand_branch <= mult_branch;
        operand_first  <= mult_first;
        operand_final  <= mult_final;
        for (int k = 0; k < BRANCH_TAPS; k++) begin
            operand[k] <= operand_next[k];
        end
    end

    // Tap k of branch r holds h[4k + 3 - r]. The coefficients are decoded
    // from the registered branch and not registered themselves, because
    // synthesis then keeps constant multipliers instead of general ones.
    always_comb begin
        for (int k = 0; k < BRANCH_TAPS; k++) begin
            coefficient[k] = prototype_tap({3'(k), ~operand_branch});
        end
    end

    // products
    logic               product_valid;
    logic               product_part;
    logic [1:0]         product_branch;
    logic               product_first;
    logic               product_final;
    logic signed [18:0] product [BRANCH_TAPS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid && !abandon;
        end
    end

    logic product_clk;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (operand_valid),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_part   <= operand_part;
        product_branch <= operand_branch;
        product_first  <= operand_first;
        product_final  <= operand_final;
        for (int k = 0; k < BRANCH_TAPS; k++) begin
            product[k] <= operand[k] * coefficient[k];
        end
    end

    // partial sums
    logic               partial_valid;
    logic               partial_part;
    logic [1:0]         partial_branch;
    logic               partial_first;
    logic               partial_final;
    logic signed [20:0] partial_low;
    logic signed [20:0] partial_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= product_valid && !abandon;
        end
    end

    logic partial_clk;

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial_part   <= product_part;
        partial_branch <= product_branch;
        partial_first  <= product_first;
        partial_final  <= product_final;
        partial_low    <= 21'(product[0]) + 21'(product[1]) + 21'(product[2]) + 21'(product[3]);
        partial_high   <= 21'(product[4]) + 21'(product[5]) + 21'(product[6]) + 21'(product[7]);
    end

    // branch results v_r
    logic signed [21:0] branch_re [4];
    logic signed [21:0] branch_im [4];
    logic signed [21:0] branch_sum;
    logic               dft_valid;
    logic               dft_first;
    logic               dft_final;

    assign branch_sum = 22'(partial_low) + 22'(partial_high);

    for (genvar r = 0; r < 4; r++) begin : g_branch
        logic real_clk;
        logic imag_clk;

        clock_gate u_real_gate (
            .clk         (clk),
            .enable      (partial_valid && !partial_part && (partial_branch == 2'(r))),
            .test_enable (test_enable),
            .gated_clk   (real_clk)
        );

        clock_gate u_imag_gate (
            .clk         (clk),
            .enable      (partial_valid && partial_part && (partial_branch == 2'(r))),
            .test_enable (test_enable),
            .gated_clk   (imag_clk)
        );

        logic signed [21:0] real_value;
        logic signed [21:0] imag_value;

        always_ff @(posedge real_clk) begin
            real_value <= branch_sum;
        end

        always_ff @(posedge imag_clk) begin
            imag_value <= branch_sum;
        end

        assign branch_re[r] = real_value;
        assign branch_im[r] = imag_value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dft_valid <= 1'b0;
        end else begin
            dft_valid <= partial_valid && partial_part && (partial_branch == 2'd3) && !abandon;
        end
    end

    always_ff @(posedge clk) begin
        if (partial_valid) begin
            dft_first <= partial_first;
            dft_final <= partial_final;
        end
    end

    // -----------------------------------------------------------------------
    // Four-point DFT
    // -----------------------------------------------------------------------

    // The even sums, with the rounding half, are registered as soon as
    // branches 0 and 2 are in. Branch 3 is written at least three cycles
    // after branch 2, so they are ready when the DFT stage reads them.
    localparam logic signed [23:0] HALF = 24'sd128;

    logic signed [23:0] even_re;
    logic signed [23:0] even_im;
    logic signed [23:0] even_diff_re;
    logic signed [23:0] even_diff_im;
    logic signed [23:0] odd_re;
    logic signed [23:0] odd_im;
    logic signed [23:0] odd_diff_re;
    logic signed [23:0] odd_diff_im;

    always_ff @(posedge clk) begin
        even_re      <= 24'(branch_re[0]) + 24'(branch_re[2]) + HALF;
        even_im      <= 24'(branch_im[0]) + 24'(branch_im[2]) + HALF;
        even_diff_re <= 24'(branch_re[0]) - 24'(branch_re[2]) + HALF;
        even_diff_im <= 24'(branch_im[0]) - 24'(branch_im[2]) + HALF;
    end

    assign odd_re      = 24'(branch_re[1]) + 24'(branch_re[3]);
    assign odd_im      = 24'(branch_im[1]) + 24'(branch_im[3]);
    assign odd_diff_re = 24'(branch_re[1]) - 24'(branch_re[3]);
    assign odd_diff_im = 24'(branch_im[1]) - 24'(branch_im[3]);

    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (dft_valid),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    assign sb_load = dft_valid;

    // subband s takes branch r with the factor (-j)^(s r)
    always_ff @(posedge output_clk) begin
        sb_data0 <= {shift_saturate(even_re + odd_re), shift_saturate(even_im + odd_im)};
        sb_data1 <= {shift_saturate(even_diff_re + odd_diff_im), shift_saturate(even_diff_im - odd_diff_re)};
        sb_data2 <= {shift_saturate(even_re - odd_re), shift_saturate(even_im - odd_im)};
        sb_data3 <= {shift_saturate(even_diff_re - odd_diff_im), shift_saturate(even_diff_im + odd_diff_re)};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_valid     <= 1'b0;
            sb_first     <= 1'b0;
            output_final <= 1'b0;
        end else begin
            sb_valid     <= dft_valid && !abandon;
            sb_first     <= dft_valid && dft_first && !abandon;
            output_final <= dft_valid && dft_final && !abandon;
        end
    end

endmodule
