// ===========================================================================
// acq_tb_pkg.sv : testbench constants, failure count and random source
// ===========================================================================

`timescale 1ns / 1ps

package acq_tb_pkg;

    // command types
    localparam logic [7:0] TYPE_CODE_LOAD = 8'h10;
    localparam logic [7:0] TYPE_SET       = 8'h20;
    localparam logic [7:0] TYPE_START     = 8'h30;
    localparam logic [7:0] TYPE_STOP      = 8'h40;
    localparam logic [7:0] TYPE_STATUS    = 8'h50;

    // report types
    localparam logic [7:0] REPORT_PEAK      = 8'h81;
    localparam logic [7:0] REPORT_STATUS    = 8'h85;
    localparam logic [7:0] REPORT_DWELL_END = 8'h8D;
    localparam logic [7:0] REPORT_ERROR     = 8'h8E;

    // error codes
    localparam logic [7:0] ERROR_TYPE     = 8'h01;
    localparam logic [7:0] ERROR_LENGTH   = 8'h02;
    localparam logic [7:0] ERROR_ARGUMENT = 8'h03;
    localparam logic [7:0] ERROR_BUSY     = 8'h04;

    // setting addresses
    localparam logic [7:0] ADDR_BAND        = 8'h00;
    localparam logic [7:0] ADDR_NCO_FREQ    = 8'h01;
    localparam logic [7:0] ADDR_DWELL_K     = 8'h02;
    localparam logic [7:0] ADDR_SPACING     = 8'h03;
    localparam logic [7:0] ADDR_HYP_FIRST   = 8'h04;
    localparam logic [7:0] ADDR_HYP_STEP    = 8'h05;
    localparam logic [7:0] ADDR_HYP_COUNT   = 8'h06;
    localparam logic [7:0] ADDR_PEAK_WINDOW = 8'h07;
    localparam logic [7:0] ADDR_FWD_SCALE   = 8'h08;
    localparam logic [7:0] ADDR_INV_SCALE   = 8'h09;
    localparam logic [7:0] ADDR_PROD_SHIFT  = 8'h0A;
    localparam logic [7:0] ADDR_MAG_SHIFT   = 8'h0B;

    // status word fields
    localparam int STATUS_STOPPED = 0;
    localparam int STATUS_RUNNING = 1;
    localparam int STATUS_SLIPPED = 2;

    // rpt_ready patterns
    localparam int READY_ALWAYS  = 0;
    localparam int READY_RANDOM  = 1;
    localparam int READY_STRETCH = 2;
    localparam int READY_HELD    = 3;

    localparam int CODE_WORDS = 512;
    localparam int SUBBANDS   = 4;

    // one report packet, word 0 first
    typedef struct packed {
        logic [9:0][31:0] word;
        logic [7:0]       length;
        logic [31:0]      cycle;
    } packet_t;

    // shared state
    int unsigned cycle        = 0;
    int          errors       = 0;
    int          max_errors   = 1;

    // failure and notes
    function automatic void fail(string message);
        errors = errors + 1;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        if (errors >= max_errors) begin
            $display("BENCH FAIL after %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic void note(string message);
        $display("bench cycle %0d: %s", cycle, message);
    endfunction

    // Each process draws from its own xorshift state, so that the order in
    // which a simulator runs processes cannot change the stimulus.
    function automatic int unsigned seed_stream(int unsigned seed, int unsigned stream);
        int unsigned value;
        value = seed * 32'h9e37_79b9 + stream * 32'h85eb_ca6b + 32'h2545_f491;
        return value == 0 ? 32'h2545_f491 : value;
    endfunction

    function automatic int unsigned next_random(inout int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int unsigned random_between(inout int unsigned state, input int unsigned low, input int unsigned high);
        return low + (next_random(state) % (high - low + 1));
    endfunction

    // packet headers
    function automatic logic [31:0] header(logic [7:0] kind, logic [7:0] argument, logic [15:0] length);
        return {kind, argument, length};
    endfunction

endpackage
