// ===========================================================================
// accumulator.sv : lag magnitudes summed in four SRAM banks
// ===========================================================================

module accumulator (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,

    input  logic [4:0]          mag_shift,
    input  logic                clear,

    input  logic                in_valid,
    input  logic                in_last,
    input  logic                in_add,
    input  logic                in_final,
    input  logic [1:0]          in_phase,
    input  logic [8:0]          in_index,
    input  logic signed [17:0]  in_real,
    input  logic signed [17:0]  in_imag,

    output logic                block_written,
    output logic                final_ahead,
    output logic                final_valid,
    output logic [31:0]         final_value,
    output logic [10:0]         final_lag,

    input  logic                read_enable,
    input  logic [8:0]          read_address,
    output logic [3:0][31:0]    read_data
);

    // =======================================================================
    // Pipeline valid bits
    // =======================================================================

    // Stage 1 partial squares, stage 2 squares, stage 3 sum, stage 4
    // scaled magnitude, stage 5 write. The bank read is issued from stage 2
    // so that its data meets stage 4.
    logic valid1;
    logic valid2;
    logic valid3;
    logic valid4;
    logic valid5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
        end else if (clear) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
        end else begin
            valid1 <= in_valid;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            valid5 <= valid4;
        end
    end

    // =======================================================================
    // Stage clock gates
    // =======================================================================

    logic [4:0] stage_enable;
    logic [4:0] stage_clk;

    assign stage_enable = {valid4, valid3, valid2, valid1, in_valid};

    for (genvar n = 0; n < 5; n++) begin : g_stage_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[n]),
            .test_enable (test_enable),
            .gated_clk   (stage_clk[n])
        );
    end

    // =======================================================================
    // Stage 1: partial squares
    // =======================================================================

    // x = high 2^9 + low with high signed and low unsigned, so
    // x^2 = high^2 2^18 + high low 2^10 + low^2.
    logic signed [8:0]  real_high;
    logic signed [8:0]  imag_high;
    logic [8:0]         real_low;
    logic [8:0]         imag_low;
    logic signed [16:0] real_high_square;
    logic signed [16:0] imag_high_square;
    logic signed [18:0] real_cross;
    logic signed [18:0] imag_cross;
    logic [17:0]        real_low_square;
    logic [17:0]        imag_low_square;

    assign real_high = in_real[17:9];
    assign imag_high = in_imag[17:9];
    assign real_low  = in_real[8:0];
    assign imag_low  = in_imag[8:0];

    logic [16:0] high_square_real1;
    logic [16:0] high_square_imag1;
    logic [18:0] cross_real1;
    logic [18:0] cross_imag1;
    logic [17:0] low_square_real1;
    logic [17:0] low_square_imag1;
    logic        last1;
    logic        add1;
    logic        final1;
    logic [1:0]  phase1;
    logic [8:0]  index1;

    assign real_high_square = real_high * real_high;
    assign imag_high_square = imag_high * imag_high;
    assign real_cross       = real_high * $signed({1'b0, real_low});
    assign imag_cross       = imag_high * $signed({1'b0, imag_low});
    assign real_low_square  = real_low * real_low;
    assign imag_low_square  = imag_low * imag_low;

    always_ff @(posedge stage_clk[0]) begin
        high_square_real1 <= real_high_square;
        high_square_imag1 <= imag_high_square;
        cross_real1       <= real_cross;
        cross_imag1       <= imag_cross;
        low_square_real1  <= real_low_square;
        low_square_imag1  <= imag_low_square;
        last1             <= in_last;
        add1              <= in_add;
        final1            <= in_final;
        phase1            <= in_phase;
        index1            <= in_index;
    end

    // =======================================================================
    // Stage 2: squares
    // =======================================================================

    logic [35:0] real_square2;
    logic [35:0] imag_square2;
    logic        last2;
    logic        add2;
    logic        final2;
    logic [1:0]  bank2;
    logic [8:0]  address2;

    always_ff @(posedge stage_clk[1]) begin
        real_square2 <= {1'b0, high_square_real1, 18'd0}
                      + {{7{cross_real1[18]}}, cross_real1, 10'd0}
                      + {18'd0, low_square_real1};
        imag_square2 <= {1'b0, high_square_imag1, 18'd0}
                      + {{7{cross_imag1[18]}}, cross_imag1, 10'd0}
                      + {18'd0, low_square_imag1};
        last2        <= last1;
        add2         <= add1;
        final2       <= final1;
        bank2        <= index1[8:7];
        address2     <= {index1[6:0], phase1};
    end

    // =======================================================================
    // Stage 3: sum of squares
    // =======================================================================

    logic [35:0] sum3;
    logic        last3;
    logic        add3;
    logic        final3;
    logic [1:0]  bank3;
    logic [8:0]  address3;

    always_ff @(posedge stage_clk[2]) begin
        sum3     <= real_square2 + imag_square2;
        last3    <= last2;
        add3     <= add2;
        final3   <= final2;
        bank3    <= bank2;
        address3 <= address2;
    end

    // =======================================================================
    // Stage 4: scale and saturate
    // =======================================================================

    logic [35:0] shifted3;
    logic [31:0] magnitude4;
    logic        last4;
    logic        add4;
    logic        final4;
    logic [1:0]  bank4;
    logic [8:0]  address4;

    assign shifted3 = sum3 >> mag_shift;

    always_ff @(posedge stage_clk[3]) begin
        magnitude4 <= (|shifted3[35:31]) ? 32'h7FFF_FFFF : shifted3[31:0];
        last4      <= last3;
        add4       <= add3;
        final4     <= final3;
        bank4      <= bank3;
        address4   <= address3;
    end

    // =======================================================================
    // Stage 5: add to the stored value
    // =======================================================================

    logic [31:0] stored4;
    logic [32:0] total4;
    logic [31:0] value5;
    logic        last5;
    logic        final5;
    logic [1:0]  bank5;
    logic [8:0]  address5;

    assign stored4 = read_data[bank4];
    assign total4  = {1'b0, stored4} + {1'b0, magnitude4};

    always_ff @(posedge stage_clk[4]) begin
        if (!add4) begin
            value5 <= magnitude4;
        end else if (total4[32]) begin
            value5 <= 32'hFFFF_FFFF;
        end else begin
            value5 <= total4[31:0];
        end
        last5    <= last4;
        final5   <= final4;
        bank5    <= bank4;
        address5 <= address4;
    end

    assign block_written = valid5 & last5;
    assign final_ahead   = valid4 & final4;
    assign final_valid   = valid5 & final5;
    assign final_value   = value5;
    assign final_lag     = {bank5, address5};

    // =======================================================================
    // Banks
    // =======================================================================

    // Lag 4m + p goes to bank m[8:7] at address {m[6:0], p}. The lag stream
    // meets the banks in the order 0, 2, 1, 3, so each bank sees one lag in
    // every four cycles: read from stage 2, written from stage 5 three
    // cycles later, never in the cycle of its next read.
    for (genvar k = 0; k < 4; k++) begin : g_bank
        logic       write_here;
        logic       read_here;
        logic       enable;
        logic [8:0] address;

        assign write_here = valid5 & (bank5 == 2'(k));
        assign read_here  = valid2 & add2 & (bank2 == 2'(k));
        assign enable     = write_here | read_here | read_enable;

        always_comb begin
            if (write_here) begin
                address = address5;
            end else if (read_here) begin
                address = address2;
            end else begin
                address = read_address;
            end
        end

        sram_1p_512x32 u_bank (
            .clk    (clk),
            .enable (enable),
            .write  (write_here),
            .addr   (address),
            .wdata  (value5),
            .wmask  ('1),
            .rdata  (read_data[k])
        );
    end

endmodule
