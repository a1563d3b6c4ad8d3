// ===========================================================================
// report_sink.sv : report link receiver with back-pressure and checks
// ===========================================================================

`timescale 1ns / 1ps

module report_sink (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [31:0] rpt_data,
    input  logic        rpt_valid,
    output logic        rpt_ready
);

    import acq_tb_pkg::*;

    packet_t     packets [$];
    packet_t     current;
    int          word_index  = 0;
    int          mode        = READY_ALWAYS;
    int unsigned stretch     = 0;
    bit          checking    = 1'b0;
    bit          offered     = 1'b0;
    logic [31:0] offered_data;
    int unsigned word_count  = 0;
    int unsigned longest_low = 0;
    int unsigned low_count   = 0;
    int unsigned random_state = 32'h2545_f491;

    // ------------------------------------------------------------------------
    // Ready pattern
    // ------------------------------------------------------------------------

    task automatic set_mode(int new_mode);
        mode    = new_mode;
        stretch = 0;
    endtask

    initial begin
        rpt_ready = 1'b1;
        forever begin
            @(negedge core_clk);
            case (mode)
                READY_ALWAYS: begin
                    rpt_ready = 1'b1;
                end
                READY_RANDOM: begin
                    rpt_ready = random_between(random_state, 0, 2) != 0;
                end
                READY_STRETCH: begin
                    if (stretch == 0) begin
                        rpt_ready = !rpt_ready;
                        stretch = rpt_ready ? random_between(random_state, 1, 40) : random_between(random_state, 200, 3000);
                    end
                    stretch = stretch - 1;
                end
                default: begin
                    rpt_ready = 1'b0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Handshake and framing
    // ------------------------------------------------------------------------

    function automatic int expected_length(logic [7:0] kind);
        case (kind)
            REPORT_PEAK:      return 9;
            REPORT_STATUS:    return 1;
            REPORT_DWELL_END: return 1;
            REPORT_ERROR:     return 1;
            default:          return -1;
        endcase
    endfunction

    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1) begin
            if (checking && rpt_valid !== 1'b0) begin
                fail($sformatf("rpt_valid is %b during core reset", rpt_valid));
            end
            if (word_index != 0) begin
                note($sformatf("report of type %h cut by the core reset", current.word[0][31:24]));
            end
            word_index = 0;
            offered    = 1'b0;
        end else if (checking) begin
            if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
                fail("rpt_valid is unknown");
            end
            if (offered && rpt_valid !== 1'b1) begin
                fail("rpt_valid fell before the word was taken");
            end
            if (offered && rpt_data !== offered_data) begin
                fail($sformatf("rpt_data changed from %h to %h before it was taken", offered_data, rpt_data));
            end
            offered      = rpt_valid === 1'b1 && rpt_ready !== 1'b1;
            offered_data = rpt_data;
            if (rpt_ready === 1'b1) begin
                low_count = 0;
            end else begin
                low_count = low_count + 1;
                if (low_count > longest_low) begin
                    longest_low = low_count;
                end
            end
            if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
                take_word(rpt_data);
            end
        end
    end

    function automatic void take_word(logic [31:0] value);
        int length;
        word_count = word_count + 1;
        if (word_index == 0) begin
            length = expected_length(value[31:24]);
            if (length < 0) begin
                fail($sformatf("report header %h has an unknown type", value));
                return;
            end
            if (value[15:0] != length) begin
                fail($sformatf("report header %h has length %0d, not %0d", value, value[15:0], length));
            end
            current        = '0;
            current.length = length[7:0];
            current.cycle  = cycle;
        end
        current.word[word_index] = value;
        word_index = word_index + 1;
        if (word_index > current.length) begin
            packets.push_back(current);
            word_index = 0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Access from the test
    // ------------------------------------------------------------------------

    task automatic get_packet(output packet_t packet, input int unsigned timeout);
        int unsigned waited;
        waited = 0;
        while (packets.size() == 0 && waited < timeout) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        if (packets.size() == 0) begin
            fail($sformatf("no report within %0d cycles", timeout));
            packet = '0;
        end else begin
            packet = packets.pop_front();
        end
    endtask

    task automatic flush();
        packets.delete();
    endtask

endmodule
