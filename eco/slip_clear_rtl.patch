Release 1.3.1: an accepted START clears both lane slip counts

The counters of dwell_status see lane_lN_active & ~dwell_start as their
lane-active input (l1_count_active, l5_count_active), so an accepted START
clears STATUS bits 11:4 and 19:12 in the cycle in which it clears the
stopped and slipped bits, and a slip in that cycle is not counted. The
slipped bit keeps the unpatched lane-active inputs. The model gains the
STATUS word (DwellStatus, releases 1.3 and 1.3.1) and its self-test.

--- a/rtl/top/dwell_status.sv
+++ b/rtl/top/dwell_status.sv
@@ -25,6 +25,8 @@
     logic       selected_active;
     logic [7:0] l1_slip_count;
     logic [7:0] l5_slip_count;
+    logic       l1_count_active;
+    logic       l5_count_active;
 
     assign selected_slip   = band_select ? l5_slip : l1_slip;
     assign selected_active = band_select ? lane_l5_active : lane_l1_active;
@@ -48,11 +50,19 @@
         end
     end
 
-    // slip counts, held at zero while the lane's read side is in reset
+    // Release 1.3.1: an accepted START clears both slip counts. Each counter
+    // sees its lane as inactive in the START cycle, so a slip in that cycle
+    // is not counted. Only the counters read these; the slipped bit above
+    // keeps the lane-active inputs.
+    assign l1_count_active = lane_l1_active & ~dwell_start;
+    assign l5_count_active = lane_l5_active & ~dwell_start;
+
+    // slip counts, held at zero while the lane's read side is in reset and
+    // cleared by an accepted START
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             l1_slip_count <= 8'd0;
-        end else if (!lane_l1_active) begin
+        end else if (!l1_count_active) begin
             l1_slip_count <= 8'd0;
         end else if (l1_slip & (l1_slip_count != 8'd255)) begin
             l1_slip_count <= l1_slip_count + 8'd1;
@@ -62,7 +72,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             l5_slip_count <= 8'd0;
-        end else if (!lane_l5_active) begin
+        end else if (!l5_count_active) begin
             l5_slip_count <= 8'd0;
         end else if (l5_slip & (l5_slip_count != 8'd255)) begin
             l5_slip_count <= l5_slip_count + 8'd1;
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -361,6 +361,76 @@
 
 
 # ===========================================================================
+# Status word
+# ===========================================================================
+
+STATUS_STOPPED = 0
+STATUS_RUNNING = 1
+STATUS_SLIPPED = 2
+STATUS_L1_SLIPS = 4
+STATUS_L5_SLIPS = 12
+SLIP_COUNT_LIMIT = 255
+
+
+class DwellStatus:
+    """STATUS word (interface section 5), one core_clk cycle at a time.
+
+    cycle() takes the events of one cycle and applies the rising edge that
+    ends it; word() gives the STATUS word after the last edge. start and
+    stop are START and STOP headers taken in the cycle, finish the end of a
+    dwell after its last peak report, and a lane that is not active has its
+    read side in reset. A START while a dwell runs is rejected with BUSY and
+    clears nothing. Release 1.3.1 clears both slip counts in the cycle of an
+    accepted START, and a slip in that cycle is not counted; release 1.3
+    clears them by the resets only.
+    """
+
+    def __init__(self, release="1.3.1"):
+        if release not in ("1.3", "1.3.1"):
+            raise ValueError("release 1.3 or 1.3.1")
+        self.release = release
+        self.reset()
+
+    def reset(self):
+        """Core reset."""
+        self.stopped = 0
+        self.slipped = 0
+        self.running = 0
+        self.slips = [0, 0]
+
+    def cycle(self, start=False, stop=False, finish=False, band=0,
+              slips=(False, False), lanes_active=(True, True)):
+        """One cycle; returns True when a START is accepted in it."""
+        accepted = bool(start) and not self.running
+        abort = bool(stop) and bool(self.running)
+        selected = band & 1
+        if accepted:
+            self.stopped = 0
+            self.slipped = 0
+        else:
+            if abort:
+                self.stopped = 1
+            if self.running and (slips[selected] or not lanes_active[selected]):
+                self.slipped = 1
+        cleared = accepted and self.release == "1.3.1"
+        for lane in range(2):
+            if cleared or not lanes_active[lane]:
+                self.slips[lane] = 0
+            elif slips[lane] and self.slips[lane] != SLIP_COUNT_LIMIT:
+                self.slips[lane] += 1
+        if accepted:
+            self.running = 1
+        elif abort or finish:
+            self.running = 0
+        return accepted
+
+    def word(self):
+        return ((self.slips[1] << STATUS_L5_SLIPS) | (self.slips[0] << STATUS_L1_SLIPS)
+                | (self.slipped << STATUS_SLIPPED) | (self.running << STATUS_RUNNING)
+                | (self.stopped << STATUS_STOPPED))
+
+
+# ===========================================================================
 # Host code spectrum
 # ===========================================================================
 
@@ -649,6 +719,43 @@
     test.check("hypothesis offsets wrap", hypothesis_offsets({"HYP_FIRST": 62, "HYP_STEP": 1, "HYP_COUNT": 3}) == [62, 63, -64], "")
 
 
+def status_sequence(release):
+    """STATUS words through slips around a START, a BUSY START and resets."""
+    status = DwellStatus(release)
+    words = []
+    status.cycle(slips=(True, False))                   # L1 slip before START
+    status.cycle(slips=(False, True))                   # L5 slip before START
+    words.append(status.word())
+    status.cycle(start=True, slips=(True, True))        # slips in START's cycle
+    words.append(status.word())
+    for _ in range(3):
+        status.cycle(slips=(True, False))               # L1 slips in the dwell
+    status.cycle(start=True, slips=(False, True))       # START rejected with BUSY
+    words.append(status.word())
+    status.cycle(finish=True)
+    words.append(status.word())                         # status after the dwell
+    status.cycle(lanes_active=(False, True))            # L1 reset
+    words.append(status.word())
+    status.reset()
+    words.append(status.word())
+    return words
+
+
+def test_status(test):
+    expected = {
+        "1.3":   [0x1010, 0x2022, 0x3056, 0x3054, 0x3004, 0x0000],
+        "1.3.1": [0x1010, 0x0002, 0x1036, 0x1034, 0x1004, 0x0000],
+    }
+    for release, words in expected.items():
+        got = status_sequence(release)
+        test.check("status words, release %s" % release, got == words, " ".join("%04X" % word for word in got))
+
+    status = DwellStatus()
+    for _ in range(300):
+        status.cycle(slips=(True, True))
+    test.check("slip counts saturate at 255", status.word() == 0xFFFF0, "%05X" % status.word())
+
+
 def selftest():
     test = SelfTest()
     generator = np.random.default_rng(2026)
@@ -658,6 +765,7 @@
     test_accumulation(test)
     test_peaks(test)
     test_reports(test)
+    test_status(test)
     if test.failures:
         print("SELFTEST FAILED: %d checks" % test.failures)
         return 1
