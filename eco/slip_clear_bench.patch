--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -1088,13 +1088,10 @@
     // A slip of the selected lane after its block was captured leaves the
     // peaks unchanged, so every report word is still checked.
     task automatic slip_in_dwell(string name, int lane, int unsigned delay, bit load_code);
-        logic [31:0] previous;
-        int          band;
-        int          field;
+        int band;
         load_case(name);
         band = int'(params[5]);
         configure_case(load_code);
-        get_status(previous);
         start_aligned(band);
         fork
             begin
@@ -1104,9 +1101,8 @@
         join_none
         expected[10 * int'(params[6]) + 1] = lane == band ? 32'h4 : 32'h0;
         check_dwell($sformatf("%s with a slip of L%0d", name, lane == 0 ? 1 : 5));
-        field = lane == 0 ? 4 : 12;
-        if (end_status[field +: 8] != previous[field +: 8] + 8'd1) begin
-            fail($sformatf("slip count went from %0d to %0d in the dwell", previous[field +: 8], end_status[field +: 8]));
+        if (end_status[11:4] !== 8'(lane == 0) || end_status[19:12] !== 8'(lane != 0)) begin
+            fail($sformatf("dwell-end slip counts L1 %0d and L5 %0d after one slip of L%0d in the dwell", end_status[11:4], end_status[19:12], lane == 0 ? 1 : 5));
         end
     endtask
 
@@ -1196,6 +1192,232 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Slip counts and START
+    // ------------------------------------------------------------------------
+
+    // slips that STATUS must show, as the bench counts them
+    int unsigned slips [0:1]           = '{0, 0};
+    int unsigned underflow_delay [0:1] = '{0, 0};
+
+    function automatic string lane_name(int lane);
+        return lane == 0 ? "L1" : "L5";
+    endfunction
+
+    function automatic int unsigned lane_last_valid(int lane);
+        return lane == 0 ? u_l1.last_valid : u_l5.last_valid;
+    endfunction
+
+    function automatic void expect_counts(logic [31:0] status, string what);
+        if (status[11:4] !== 8'(slips[0]) || status[19:12] !== 8'(slips[1])) begin
+            fail($sformatf("%s: status %h gives slip counts L1 %0d and L5 %0d, expected %0d and %0d", what, status, status[11:4], status[19:12], slips[0], slips[1]));
+        end
+    endfunction
+
+    // The wait lets the read cadence start again, without which the next
+    // stop of the lane clock gives no underflow.
+    task automatic counted_slip(int lane);
+        slip_lane(lane);
+        slips[lane] = slips[lane] + 1;
+        wait_cycles(100);
+    endtask
+
+    // Stop a lane clock at a fixed point of its read cadence, so that the
+    // underflow falls a fixed number of cycles after that point, and queue
+    // a command for the cycle that lies slip_after cycles before it. The
+    // underflow is the scheduled read three cycles after the last read, and
+    // a read in cycle t is valid at the port in cycle t + 4, so the
+    // underflow is in the cycle before the last valid.
+    task automatic timed_underflow(int lane, bit with_command, logic [31:0] command, int slip_after, output int unsigned anchor, output int unsigned slip);
+        int unsigned waited;
+        wait_cadence(lane, 0);
+        anchor = cycle;
+        if (with_command) begin
+            send_at(command, anchor + underflow_delay[lane] - slip_after);
+        end
+        if (lane == 0) begin
+            u_l1.hold_cadence();
+            u_l1.stop_clock();
+        end else begin
+            u_l5.hold_cadence();
+            u_l5.stop_clock();
+        end
+        waited = 0;
+        while (cycle - lane_last_valid(lane) < 6 && waited < 100) begin
+            @(posedge core_clk);
+            waited = waited + 1;
+        end
+        slip = lane_last_valid(lane) - 1;
+        wait_cycles(40);
+        if (lane == 0) begin
+            u_l1.resume_cadence();
+            u_l1.start_clock(lane_phase(0.7));
+        end else begin
+            u_l5.resume_cadence();
+            u_l5.start_clock(lane_phase(0.7));
+        end
+        if (with_command && slip != anchor + underflow_delay[lane]) begin
+            fail($sformatf("%s underflow in cycle %0d, %0d cycles after the stop point instead of %0d", lane_name(lane), slip, slip - anchor, underflow_delay[lane]));
+        end
+        wait_cycles(100);
+    endtask
+
+    // The lane must have been restarted at the phase of slip_lane, so that
+    // later stops at the same cadence point give the same delay.
+    task automatic calibrate_underflow(int lane);
+        int unsigned anchor;
+        int unsigned slip;
+        timed_underflow(lane, 1'b0, 32'h0, 0, anchor, slip);
+        slips[lane] = slips[lane] + 1;
+        underflow_delay[lane] = slip - anchor;
+        note($sformatf("%s underflows %0d cycles after the stop point", lane_name(lane), underflow_delay[lane]));
+    endtask
+
+    // An accepted START one cycle after, in the cycle of, or one cycle
+    // before an underflow, in a dwell that STOP ends at once. Only the
+    // underflow after the START's cycle is counted.
+    task automatic slip_next_to_start(int lane, int slip_after, int band);
+        int unsigned anchor;
+        int unsigned slip;
+        logic [31:0] status;
+        packet_t     packet;
+        string       what;
+        if (slip_after < 0) begin
+            what = {lane_name(lane), " underflow one cycle before START"};
+        end else if (slip_after > 0) begin
+            what = {lane_name(lane), " underflow one cycle after START"};
+        end else begin
+            what = {lane_name(lane), " underflow in the cycle of START"};
+        end
+        counted_slip(0);
+        counted_slip(1);
+        get_status(status);
+        expect_counts(status, {what, ", before START"});
+
+        timed_underflow(lane, 1'b1, header(TYPE_START, 8'h00, 16'd0), slip_after, anchor, slip);
+        wait_commands();
+        if (int'(slip) - int'(taken_cycle) != slip_after) begin
+            fail($sformatf("%s: START taken in cycle %0d, underflow in cycle %0d", what, taken_cycle, slip));
+        end
+        slips[0] = 0;
+        slips[1] = 0;
+        if (slip_after > 0) begin
+            slips[lane] = 1;
+        end
+
+        send_command(TYPE_STOP);
+        get_dwell_packet(packet, 4000);
+        if (packet.word[0] !== header(REPORT_DWELL_END, 8'd0, 16'd1) || packet.word[1][STATUS_STOPPED] !== 1'b1) begin
+            fail($sformatf("%s: report %h %h after STOP", what, packet.word[0], packet.word[1]));
+        end
+        expect_counts(packet.word[1], {what, ", dwell-end report"});
+        if (packet.word[1][STATUS_SLIPPED] !== (lane == band && slip_after > 0)) begin
+            fail($sformatf("%s: dwell-end status %h, bit 2 wrong", what, packet.word[1]));
+        end
+        note($sformatf("%s: START in cycle %0d, dwell-end status %h", what, taken_cycle, packet.word[1]));
+        get_status(status);
+        expect_counts(status, {what, ", after the dwell"});
+    endtask
+
+    task automatic test_slip_clear();
+        logic [31:0] status;
+        logic [31:0] word;
+        int unsigned anchor;
+        int unsigned slip;
+        int          band;
+
+        get_status(status);
+        expect_counts(status, "after the power-on reset");
+
+        // slips before START
+        load_case(short_case);
+        band = int'(params[5]);
+        if (band != 0) begin
+            fail({short_case, " is not a dwell on L1"});
+        end
+        configure_case(1'b1);
+        wait_commands();
+        counted_slip(0);
+        counted_slip(1);
+        counted_slip(1);
+        calibrate_underflow(0);
+        calibrate_underflow(1);
+        get_status(status);
+        expect_counts(status, "slips before START");
+        if (status[2:0] !== 3'b000) begin
+            fail($sformatf("status %h before START", status));
+        end
+
+        // accepted START
+        start_aligned(band);
+        slips[0] = 0;
+        slips[1] = 0;
+        get_status(status);
+        expect_counts(status, "START accepted");
+        if (status[STATUS_RUNNING] !== 1'b1) begin
+            fail($sformatf("status %h just after START", status));
+        end
+
+        // slips within the dwell, one of them in the cycle of a rejected START
+        word = header(TYPE_START, 8'h00, 16'd0);
+        while (cycle < start_cycle + 2000) begin
+            @(posedge core_clk);
+        end
+        counted_slip(1);
+        timed_underflow(1, 1'b1, word, 0, anchor, slip);
+        wait_commands();
+        slips[1] = slips[1] + 1;
+        expect_error(ERROR_BUSY, word, "START in the cycle of an L5 underflow during a dwell");
+        if (slip != taken_cycle) begin
+            fail($sformatf("rejected START taken in cycle %0d, L5 underflow in cycle %0d", taken_cycle, slip));
+        end
+        while (cycle < start_cycle + 12000) begin
+            @(posedge core_clk);
+        end
+        counted_slip(0);
+        get_status(status);
+        expect_counts(status, "slips within the dwell");
+        if (status[STATUS_RUNNING] !== 1'b1 || status[STATUS_SLIPPED] !== 1'b1) begin
+            fail($sformatf("status %h after slips within the dwell", status));
+        end
+        send_word(word);
+        expect_error(ERROR_BUSY, word, "START during a dwell");
+        get_status(status);
+        expect_counts(status, "START rejected with BUSY");
+
+        // dwell-end report
+        expected[10 * int'(params[6]) + 1] = 32'h4;
+        check_dwell({short_case, " with slips"});
+        expect_counts(end_status, "dwell-end report");
+
+        // status reports after the dwell
+        get_status(status);
+        expect_counts(status, "status after the dwell");
+        if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_STOPPED] !== 1'b0) begin
+            fail($sformatf("status %h after the dwell", status));
+        end
+        counted_slip(1);
+        get_status(status);
+        expect_counts(status, "slip after the dwell");
+
+        // underflows next to an accepted START
+        for (int lane = 1; lane >= 0; lane--) begin
+            for (int slip_after = -1; slip_after <= 1; slip_after++) begin
+                slip_next_to_start(lane, slip_after, band);
+            end
+        end
+
+        // lane and core resets
+        counted_slip(0);
+        counted_slip(1);
+        pulse_reset(1'b0, 1'b0, 1'b1, 12, cycle_offset(0.2));
+        slips[1] = 0;
+        wait_locked(1, 30);
+        get_status(status);
+        expect_counts(status, "L5 reset");
+        first_access_after_reset(1'b1, 1'b0, 1'b0, 12, cycle_offset(0.4));
+    endtask
+
+    // ------------------------------------------------------------------------
     // Hypothesis queue
     // ------------------------------------------------------------------------
 
@@ -1712,6 +1934,7 @@
             "cases":        test_cases();
             "tracking":     test_tracking();
             "lane_reset":   test_lane_reset();
+            "slip_clear":   test_slip_clear();
             "core_reset":   test_core_reset();
             "packets":      test_packets();
             "backpressure": test_backpressure();
