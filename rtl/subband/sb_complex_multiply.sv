// ===========================================================================
// sb_complex_multiply.sv : full-rate complex multiplier with rounding
// ===========================================================================

module sb_complex_multiply #(
    parameter int X_WIDTH   = 16,
    parameter bit CONJUGATE = 1'b0
) (
    input  logic                      clk,
    input  logic signed [X_WIDTH-1:0] x_re,
    input  logic signed [X_WIDTH-1:0] x_im,
    input  logic signed [15:0]        y_re,
    input  logic signed [15:0]        y_im,
    input  logic [4:0]                shift,
    output logic signed [15:0]        z_re,
    output logic signed [15:0]        z_im
);

    localparam int PRODUCT_WIDTH = X_WIDTH + 16;
    localparam int SUM_WIDTH     = X_WIDTH + 17;

    // The operands come from the caller's registers, one pair a cycle, and
    // z is registered three cycles later. The shift is taken in the cycle
    // before z, with the sums.

    // =======================================================================
    // Partial products
    // =======================================================================

    logic signed [PRODUCT_WIDTH-1:0] real_real;
    logic signed [PRODUCT_WIDTH-1:0] imag_imag;
    logic signed [PRODUCT_WIDTH-1:0] imag_real;
    logic signed [PRODUCT_WIDTH-1:0] real_imag;

    always_ff @(posedge clk) begin
        real_real <= x_re * y_re;
        imag_imag <= x_im * y_im;
        imag_real <= x_im * y_re;
        real_imag <= x_re * y_im;
    end

    // =======================================================================
    // Sums
    // =======================================================================

    // x y, or x conj(y)
    logic signed [SUM_WIDTH-1:0] sum_re;
    logic signed [SUM_WIDTH-1:0] sum_im;

    always_ff @(posedge clk) begin
        if (CONJUGATE) begin
            sum_re <= SUM_WIDTH'(real_real) + SUM_WIDTH'(imag_imag);
            sum_im <= SUM_WIDTH'(imag_real) - SUM_WIDTH'(real_imag);
        end else begin
            sum_re <= SUM_WIDTH'(real_real) - SUM_WIDTH'(imag_imag);
            sum_im <= SUM_WIDTH'(imag_real) + SUM_WIDTH'(real_imag);
        end
    end

    // =======================================================================
    // Rounding and saturation
    // =======================================================================

    // rnd(x, k) is taken as floor((floor(2 x / 2^k) + 1) / 2), which equals
    // floor((x + 2^(k-1)) / 2^k) for k > 0 and x for k = 0, with no
    // rounding constant to decode.
    function automatic logic signed [15:0] round_limit(input logic signed [SUM_WIDTH-1:0] value,
                                                       input logic [4:0]                  amount);
        logic signed [SUM_WIDTH:0] halves;
        logic signed [SUM_WIDTH:0] rounded;
        halves  = signed'({value, 1'b0}) >>> amount;
        rounded = (halves + (SUM_WIDTH + 1)'(1)) >>> 1;
        if (rounded > (SUM_WIDTH + 1)'(32767)) begin
            return 16'sh7fff;
        end else if (rounded < -(SUM_WIDTH + 1)'(32768)) begin
            return 16'sh8000;
        end
        return rounded[15:0];
    endfunction

    always_ff @(posedge clk) begin
        z_re <= round_limit(sum_re, shift);
        z_im <= round_limit(sum_im, shift);
    end

endmodule
