// ===========================================================================
// read_probe.sv : FIFO read to tracking port latency on the RTL
// ===========================================================================

`define TRACK_READ_PROBE

module read_probe;

    localparam int DEPTH = 8;

    int latency  = 4;
    int checked  = 0;
    int failures = 0;
    int dropped  = 0;

    logic       l1_read  [DEPTH];
    logic       l5_read  [DEPTH];
    logic [7:0] l1_value [DEPTH];
    logic [7:0] l5_value [DEPTH];

    initial begin
        void'($value$plusargs("read_latency=%d", latency));
    end

    // The read cycle is internal, so the FIFOs' read strobes are taken
    // by name. Netlists do not keep these names.
    always @(negedge track_latency_tb.core_clk) begin
        for (int index = DEPTH - 1; index > 0; index--) begin
            l1_read[index]  = l1_read[index - 1];
            l5_read[index]  = l5_read[index - 1];
            l1_value[index] = l1_value[index - 1];
            l5_value[index] = l5_value[index - 1];
        end
        l1_read[0]  = track_latency_tb.dut.u_l1_fifo.keep_read;
        l5_read[0]  = track_latency_tb.dut.u_l5_fifo.keep_read;
        l1_value[0] = track_latency_tb.dut.u_l1_fifo.storage[track_latency_tb.dut.u_l1_fifo.read_binary[2:0]];
        l5_value[0] = track_latency_tb.dut.u_l5_fifo.storage[track_latency_tb.dut.u_l5_fifo.read_binary[2:0]];

        if (track_latency_tb.released_cycles() >= track_latency_tb.SETTLE + DEPTH) begin
            compare(1, l1_read[latency], l1_value[latency],
                    track_latency_tb.trk_l1_valid, track_latency_tb.trk_l1_sample,
                    track_latency_tb.l1_state.cut);
            compare(5, l5_read[latency], l5_value[latency],
                    track_latency_tb.trk_l5_valid, track_latency_tb.trk_l5_sample,
                    track_latency_tb.l5_state.cut);
        end
    end

    // A read whose sample would reach the port at E3 of a lane reset or
    // later is dropped. The read cycle is given against E1.
    task automatic compare(input int lane, input logic read, input logic [7:0] value,
                           input logic valid, input logic [7:0] sample, input longint cut);
        longint cycle = track_latency_tb.released_cycles();
        if (cut >= 0 && cycle >= cut && cycle < cut + latency) begin
            if (read === 1'b1) begin
                dropped++;
                $display("PROBE_CUT lane=%0d read=%0d", lane, cycle - latency - (cut - 2));
            end
            if (valid !== 1'b0) begin
                failures++;
                if (failures <= 10) begin
                    $display("FAIL probe L%0d: port valid %b in cycle %0d of the cut", lane, valid, cycle - cut);
                end
            end
            return;
        end
        if (read !== valid || (read === 1'b1 && value !== sample)) begin
            failures++;
            if (failures <= 10) begin
                $display("FAIL probe L%0d: read %b (%h) %0d cycles before, port valid %b (%h)",
                         lane, read, value, latency, valid, sample);
            end
        end else if (read === 1'b1) begin
            checked++;
        end
    endtask

    final begin
        $display("PROBE read_latency=%0d checked=%0d failures=%0d dropped=%0d", latency, checked, failures, dropped);
        if (failures != 0 || checked == 0) begin
            $error("PROBE FAIL: read to port latency is not %0d cycles", latency);
        end
    end

endmodule
