// ===========================================================================
// stitch.sv : four-subband lag sum with phase rotations
// ===========================================================================

module stitch (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,

    input  logic                enable,
    input  logic                clear,
    input  logic                add_mode,
    input  logic                final_mode,
    input  logic [3:0]          lag_valid,
    input  logic [3:0][31:0]    lag_data,

    output logic                out_valid,
    output logic                out_last,
    output logic                out_add,
    output logic                out_final,
    output logic [1:0]          out_phase,
    output logic [8:0]          out_index,
    output logic signed [17:0]  out_real,
    output logic signed [17:0]  out_imag
);

    // =======================================================================
    // Phase and index counters
    // =======================================================================

    logic       take;
    logic       wrap;
    logic [1:0] phase;
    logic [1:0] phase_next;
    logic [8:0] index;

    assign take       = enable & (&lag_valid);
    assign wrap       = take & (index == 9'd511);
    assign phase_next = clear ? 2'd0 : phase + 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
            index <= 9'd0;
        end else if (clear) begin
            phase <= 2'd0;
            index <= 9'd0;
        end else if (take) begin
            index <= index + 9'd1;
            if (wrap) begin
                phase <= phase_next;
            end
        end
    end

    // The partitions give stage 8's results in butterfly order: word 2g of
    // a phase is result bitrev8(g) and word 2g + 1 is bitrev8(g) + 256.
    logic [8:0] result_index;

    always_comb begin
        result_index[8] = index[0];
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            result_index[bit_index] = index[8 - bit_index];
        end
    end

    // =======================================================================
    // Rotation controls
    // =======================================================================

    // Subband s turns by j^(s p): j^0 (re, im), j^1 (-im, re),
    // j^2 (-re, -im), j^3 (im, -re). The swap and sign bits of every
    // subband are registered with the phase, so that the wide rotation
    // muxes hang off their own flops and not off the phase counter.
    logic [1:0] turn_next [4];
    logic [3:0] swap;
    logic [3:0] flip_real;
    logic [3:0] flip_imag;

    assign turn_next[0] = 2'd0;
    assign turn_next[1] = phase_next;
    assign turn_next[2] = {phase_next[0], 1'b0};
    assign turn_next[3] = 2'd0 - phase_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap      <= 4'd0;
            flip_real <= 4'd0;
            flip_imag <= 4'd0;
        end else if (clear | wrap) begin
            for (int s = 0; s < 4; s++) begin
                swap[s]      <= turn_next[s][0];
                flip_real[s] <= turn_next[s][0] ^ turn_next[s][1];
                flip_imag[s] <= turn_next[s][1];
            end
        end
    end

    // =======================================================================
    // Rotated terms
    // =======================================================================

    // A negated term is added as its complement with a carry of one, so
    // that no negation sits in front of the adders.
    logic signed [15:0] part_real [4];
    logic signed [15:0] part_imag [4];
    logic signed [17:0] term_real [4];
    logic signed [17:0] term_imag [4];

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            part_real[s] = lag_data[s][31:16];
            part_imag[s] = lag_data[s][15:0];
            if (swap[s]) begin
                term_real[s] = 18'(part_imag[s]);
                term_imag[s] = 18'(part_real[s]);
            end else begin
                term_real[s] = 18'(part_real[s]);
                term_imag[s] = 18'(part_imag[s]);
            end
            if (flip_real[s]) begin
                term_real[s] = ~term_real[s];
            end
            if (flip_imag[s]) begin
                term_imag[s] = ~term_imag[s];
            end
        end
    end

    // =======================================================================
    // Clock gates
    // =======================================================================

    logic pair_valid;
    logic pair_clk;
    logic out_clk;

    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_enable),
        .gated_clk   (pair_clk)
    );

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (pair_valid),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    // =======================================================================
    // Pair sums
    // =======================================================================

    logic               pair_last;
    logic               pair_add;
    logic               pair_final;
    logic [1:0]         pair_phase;
    logic [8:0]         pair_index;
    logic               pair_carry_real;
    logic               pair_carry_imag;
    logic signed [17:0] low_real;
    logic signed [17:0] low_imag;
    logic signed [17:0] high_real;
    logic signed [17:0] high_imag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= take & ~clear;
        end
    end

    // The carries of subband 3 wait for the final sum.
    always_ff @(posedge pair_clk) begin
        pair_last       <= (phase == 2'd3) & (index == 9'd511);
        pair_add        <= add_mode;
        pair_final      <= final_mode;
        pair_phase      <= phase;
        pair_index      <= result_index;
        pair_carry_real <= flip_real[3];
        pair_carry_imag <= flip_imag[3];
        low_real        <= term_real[0] + term_real[1] + 18'(flip_real[1]);
        low_imag        <= term_imag[0] + term_imag[1] + 18'(flip_imag[1]);
        high_real       <= term_real[2] + term_real[3] + 18'(flip_real[2]);
        high_imag       <= term_imag[2] + term_imag[3] + 18'(flip_imag[2]);
    end

    // =======================================================================
    // Final sum
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= pair_valid & ~clear;
        end
    end

    always_ff @(posedge out_clk) begin
        out_last  <= pair_last;
        out_add   <= pair_add;
        out_final <= pair_final;
        out_phase <= pair_phase;
        out_index <= pair_index;
        out_real  <= low_real + high_real + 18'(pair_carry_real);
        out_imag  <= low_imag + high_imag + 18'(pair_carry_imag);
    end

endmodule
