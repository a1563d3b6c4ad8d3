// ===========================================================================
// ready_clock.v : core clock toggles in every solver step
// ===========================================================================

// Read after the design, over the empty module of the same name, because
// only this frontend gives the solver's step clock.
module clock_toggle (
    input core_clk
);
    reg last_clk;

    always @($global_clock) last_clk <= core_clk;

    always @* assume (core_clk != last_clk);
endmodule
