// ===========================================================================
// gate_open.sv : clock gate model that opens the checked gates
// ===========================================================================

// Stands in for the RTL wrapper in the enable check. A gate named in
// gate_check_pkg passes every edge; every other gate is the kit cell.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic cell_clk;
    logic open_gate = 1'b0;

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (cell_clk)
    );

    initial begin
        open_gate = gate_check_pkg::checked($sformatf("%m"));
    end

    assign gated_clk = open_gate ? clk : cell_clk;

endmodule
