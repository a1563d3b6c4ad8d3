// ===========================================================================
// stitch.sv : four-subband lag sum with phase rotations
// ===========================================================================

module stitch (
    input  logic                clk,
    input  logic                rst_n,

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
    logic [1:0] phase;
    logic [8:0] index;

    assign take = enable & (&lag_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
            index <= 9'd0;
        end else if (clear) begin
            phase <= 2'd0;
            index <= 9'd0;
        end else if (take) begin
            index <= index + 9'd1;
            if (index == 9'd511) begin
                phase <= phase + 2'd1;
            end
        end
    end

    // =======================================================================
    // Rotation by j^(s p)
    // =======================================================================

    // Each term is y or its swap, with a sign per part:
    // j^0 (re, im), j^1 (-im, re), j^2 (-re, -im), j^3 (im, -re).
    logic [1:0]               turn [4];
    logic signed [15:0]       part_real [4];
    logic signed [15:0]       part_imag [4];
    logic signed [16:0]       term_real [4];
    logic signed [16:0]       term_imag [4];

    assign turn[0] = 2'd0;
    assign turn[1] = phase;
    assign turn[2] = {phase[0], 1'b0};
    assign turn[3] = 2'd0 - phase;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            part_real[s] = lag_data[s][31:16];
            part_imag[s] = lag_data[s][15:0];
            case (turn[s])
                2'd0: begin
                    term_real[s] = 17'(part_real[s]);
                    term_imag[s] = 17'(part_imag[s]);
                end
                2'd1: begin
                    term_real[s] = -17'(part_imag[s]);
                    term_imag[s] = 17'(part_real[s]);
                end
                2'd2: begin
                    term_real[s] = -17'(part_real[s]);
                    term_imag[s] = -17'(part_imag[s]);
                end
                default: begin
                    term_real[s] = 17'(part_imag[s]);
                    term_imag[s] = -17'(part_real[s]);
                end
            endcase
        end
    end

    // =======================================================================
    // Pair sums
    // =======================================================================

    logic               pair_valid;
    logic               pair_last;
    logic               pair_add;
    logic               pair_final;
    logic [1:0]         pair_phase;
    logic [8:0]         pair_index;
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

    always_ff @(posedge clk) begin
        if (take) begin
            pair_last  <= (phase == 2'd3) & (index == 9'd511);
            pair_add   <= add_mode;
            pair_final <= final_mode;
            pair_phase <= phase;
            pair_index <= index;
            low_real   <= 18'(term_real[0]) + 18'(term_real[1]);
            low_imag   <= 18'(term_imag[0]) + 18'(term_imag[1]);
            high_real  <= 18'(term_real[2]) + 18'(term_real[3]);
            high_imag  <= 18'(term_imag[2]) + 18'(term_imag[3]);
        end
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

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            out_last  <= pair_last;
            out_add   <= pair_add;
            out_final <= pair_final;
            out_phase <= pair_phase;
            out_index <= pair_index;
            out_real  <= low_real + high_real;
            out_imag  <= low_imag + high_imag;
        end
    end

endmodule
