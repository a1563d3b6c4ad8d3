// ===========================================================================
// ready_cells.sv : behavioural kit cells for the formal model
// ===========================================================================

module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);
    logic enable_latched;

    always_latch begin
        if (!CLK) enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_mux2_2 (
    input  logic A0,
    input  logic A1,
    input  logic S,
    output logic X
);
    assign X = S ? A1 : A0;
endmodule
