// ===========================================================================
// gate_checker.sv : clock gate enable checks for simulation
// ===========================================================================

// ---------------------------------------------------------------------------
// Gates under the enable check
// ---------------------------------------------------------------------------

package gate_check_pkg;

    // instance names of the gates whose registers are compared, as the
    // last two parts of their path
    localparam int GATE_COUNT = 9;

    localparam string CHECKED_GATES [GATE_COUNT] = '{
        "u_peak_finder.u_track_gate",
        "u_peak_finder.u_scan_gate",
        "u_relay.u_sample_gate",
        "u_relay.u_config_gate",
        "u_relay.u_command_gate",
        "u_relay.u_result_gate",
        "u_sequencer.u_capture_gate",
        "u_sequencer.u_end_gate",
        "u_product.u_datapath_gate"
    };

    function automatic bit checked(input string path);
        for (int n = 0; n < GATE_COUNT; n++) begin
            int length;
            length = CHECKED_GATES[n].len();
            if ((path.len() >= length)
                && (path.substr(path.len() - length, path.len() - 1) == CHECKED_GATES[n])) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

endpackage

// ---------------------------------------------------------------------------
// Registers behind one gate
// ---------------------------------------------------------------------------

// The checked gates pass every edge in this build, so the registers behind
// a gate run as if ungated. An edge at which the real gate would be
// closed must then leave all of them unchanged, or the gated design would
// have lost a load.
module gate_checker (
    input logic          clk,
    input logic          rst_n,
    input logic          enable,
    input logic          test_enable,
    input logic [2047:0] state
);

    logic          closed = 1'b0;
    logic          armed  = 1'b0;
    logic [2047:0] previous;
    longint        edges  = 0;
    longint        stopped = 0;

    always @(posedge clk) begin
        if (armed && rst_n) begin
            edges <= edges + 1;
            if (closed) begin
                stopped <= stopped + 1;
                if (state !== previous) begin
                    $error("GATE LATE %m: a register behind the gate loaded while it was closed (changed bits %0h)",
                           state ^ previous);
                end
            end
        end
        closed <= !(enable || test_enable);
        previous <= state;
        armed  <= rst_n;
    end

    final begin
        $display("GATE %m closed %0d of %0d edges", stopped, edges);
    end

endmodule

// ---------------------------------------------------------------------------
// Test enable
// ---------------------------------------------------------------------------

// Bound to every clock_gate in shift, with scan_en high throughout: the
// gate's test enable must be high and every clock edge must pass it.
module gate_scan_checker (
    input logic clk,
    input logic test_enable,
    input logic gated_clk
);

    longint clock_edges = 0;
    longint gated_edges = 0;

    always @(posedge clk) begin
        clock_edges <= clock_edges + 1;
    end

    always @(posedge gated_clk) begin
        gated_edges <= gated_edges + 1;
    end

    always @(negedge clk) begin
        if (!test_enable || (clock_edges != gated_edges)) begin
            $error("GATE SCAN %m: test enable %b, %0d clock edges and %0d gated edges",
                   test_enable, clock_edges, gated_edges);
        end
    end

    final begin
        $display("GATE SCAN %m passed %0d of %0d edges", gated_edges, clock_edges);
    end

endmodule
