// ===========================================================================
// clock_mux.sv : functional or scan clock select
// ===========================================================================

module clock_mux (
    input  logic func_clk,
    input  logic scan_clk,
    input  logic select_scan,
    output logic clk
);

    sg13g2_mux2_2 u_cell (
        .A0 (func_clk),
        .A1 (scan_clk),
        .S  (select_scan),
        .X  (clk)
    );

endmodule
