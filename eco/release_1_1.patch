diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index 1d2afe0..fc8c24f 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -67,6 +67,13 @@ module core_regs
   input  logic [2:0]  ev_tie_count,
   input  logic        ev_window,
 
+  // Hit counters
+  output logic        hits_clear,
+  output logic        hits_copy,
+  input  logic [31:0] hits_eye,
+  input  logic [31:0] hits_upper,
+  input  logic [31:0] hits_lower,
+
   // Oscillator readback
   input  logic [23:0] nco_phase,
   input  logic [23:0] nco_freq,
@@ -141,6 +148,9 @@ module core_regs
   localparam logic [7:0] PJ_BINS_HI    = 8'h90;
   localparam logic [7:0] PJ_COUNT      = 8'h94;
   localparam logic [7:0] FRAME_SEQ     = 8'h98;
+  localparam logic [7:0] HITS_EYE      = 8'h9C;
+  localparam logic [7:0] HITS_UPPER    = 8'hA0;
+  localparam logic [7:0] HITS_LOWER    = 8'hA4;
 
   localparam logic [31:0] ID_VALUE = 32'h5452_4731;
 
@@ -520,6 +530,12 @@ module core_regs
     end
   end
 
+  // The hit counters clear with POINTS_TESTED, and a read of POINTS_TESTED
+  // takes their copies at its own edge
+  assign hits_clear = clear_command;
+  assign hits_copy  = execute & ~request_write & ~request_error & in_registers & register_page &
+                      (offset == POINTS_TESTED);
+
   // --------------------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------------------
@@ -532,7 +548,7 @@ module core_regs
       ID:            register_data = ID_VALUE;
       CTRL:          register_data = {26'd0, control};
       CMD:           register_data = '0;
-      STATUS:        register_data = {24'd0, armed, arming, frame_front, frame_valid, finish_busy, rec_state};
+      STATUS:        register_data = {23'd0, 1'b1, armed, arming, frame_front, frame_valid, finish_busy, rec_state};
       IRQ_STATUS:    register_data = {28'd0, irq_status};
       IRQ_ENABLE:    register_data = {28'd0, irq_enable};
       THRESHOLD:     register_data = {7'd0, cfg_hyst, 6'd0, cfg_thr};
@@ -566,6 +582,9 @@ module core_regs
       PJ_BINS_HI:    register_data = res_pj_bins[63:32];
       PJ_COUNT:      register_data = {25'd0, res_pj_count};
       FRAME_SEQ:     register_data = {16'd0, frame_sequence};
+      HITS_EYE:      register_data = hits_eye;
+      HITS_UPPER:    register_data = hits_upper;
+      HITS_LOWER:    register_data = hits_lower;
       default:       register_data = '0;
     endcase
   end
diff --git a/rtl/hit_counters.sv b/rtl/hit_counters.sv
new file mode 100644
index 0000000..f4adca8
--- /dev/null
+++ b/rtl/hit_counters.sv
@@ -0,0 +1,107 @@
+// ----------------------------------------------------------------------------
+// hit_counters.sv
+// Hit points counted for each mask condition
+// ----------------------------------------------------------------------------
+
+module hit_counters
+  import trigger_pkg::*;
+(
+  input  logic                clk,
+  input  logic                rst,
+  input  logic                scan_en,
+
+  // Mask results at edge 8, hit word at edge 9
+  input  logic [POINTS-1:0]   hit_point,
+  input  logic [3*POINTS-1:0] hit_cond,
+  input  logic                hit_tested,
+  input  logic                hit_word_9,
+
+  // Register file
+  input  logic                clear,
+  input  logic                copy,
+  output logic [31:0]         hits_eye,
+  output logic [31:0]         hits_upper,
+  output logic [31:0]         hits_lower
+);
+
+  localparam int CONDITIONS = 3;
+
+  // --------------------------------------------------------------------------
+  // Counts at edge 9
+  // --------------------------------------------------------------------------
+
+  logic                       word_hit;
+  logic                       count_clk;
+  logic [CONDITIONS-1:0][4:0] count_8;
+  logic [CONDITIONS-1:0][4:0] count_9;
+
+  assign word_hit = hit_tested & (|hit_point);
+
+  always_comb begin
+    for (int c = 0; c < CONDITIONS; c++) begin
+      count_8[c] = '0;
+      for (int k = 0; k < POINTS; k++) begin
+        count_8[c] = count_8[c] + 5'(hit_cond[3*k + c]);
+      end
+    end
+  end
+
+  // Read only with the hit word flag, which is reset, so no reset here
+  clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (word_hit),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    count_9 <= count_8;
+  end
+
+  // --------------------------------------------------------------------------
+  // Counters at edge 10 and their copies
+  // --------------------------------------------------------------------------
+
+  logic [CONDITIONS-1:0]       counter_clk;
+  logic [CONDITIONS-1:0]       copy_clk;
+  logic [CONDITIONS-1:0][31:0] counter;
+  logic [CONDITIONS-1:0][31:0] counter_copy;
+
+  for (genvar c = 0; c < CONDITIONS; c++) begin : g_condition
+    clock_gate u_counter_gate (
+      .clk         (clk),
+      .enable      ((hit_word_9 & (|count_9[c])) | clear | rst),
+      .test_enable (scan_en),
+      .gated_clk   (counter_clk[c])
+    );
+
+    always_ff @(posedge counter_clk[c]) begin
+      if (rst | clear) begin
+        counter[c] <= '0;
+      end else begin
+        counter[c] <= counter[c] + 32'(count_9[c]);
+      end
+    end
+
+    // A POINTS_TESTED read takes the counter as it is at the read's edge
+    clock_gate u_copy_gate (
+      .clk         (clk),
+      .enable      (copy | clear | rst),
+      .test_enable (scan_en),
+      .gated_clk   (copy_clk[c])
+    );
+
+    always_ff @(posedge copy_clk[c]) begin
+      if (rst | clear) begin
+        counter_copy[c] <= '0;
+      end else begin
+        counter_copy[c] <= counter[c];
+      end
+    end
+  end
+
+  assign hits_eye   = counter_copy[0];
+  assign hits_upper = counter_copy[1];
+  assign hits_lower = counter_copy[2];
+
+endmodule
diff --git a/rtl/trigger_engine.sv b/rtl/trigger_engine.sv
index 88a7d96..89f0910 100644
--- a/rtl/trigger_engine.sv
+++ b/rtl/trigger_engine.sv
@@ -121,6 +121,13 @@ module trigger_engine
   logic [2:0]  ev_tie_count;
   logic        ev_window;
 
+  // Hit counters
+  logic        hits_clear;
+  logic        hits_copy;
+  logic [31:0] hits_eye;
+  logic [31:0] hits_upper;
+  logic [31:0] hits_lower;
+
   // Oscillator readback
   logic [23:0] nco_phase;
   logic [23:0] nco_freq;
@@ -252,6 +259,11 @@ module trigger_engine
     .ev_tie_sum       (ev_tie_sum),
     .ev_tie_count     (ev_tie_count),
     .ev_window        (ev_window),
+    .hits_clear       (hits_clear),
+    .hits_copy        (hits_copy),
+    .hits_eye         (hits_eye),
+    .hits_upper       (hits_upper),
+    .hits_lower       (hits_lower),
     .nco_phase        (nco_phase),
     .nco_freq         (nco_freq),
     .res_floor        (res_floor),
@@ -373,6 +385,21 @@ module trigger_engine
     .ev_rec_dropped (ev_rec_dropped)
   );
 
+  hit_counters u_hits (
+    .clk        (clk),
+    .rst        (rst),
+    .scan_en    (scan_en),
+    .hit_point  (hit_point),
+    .hit_cond   (hit_cond),
+    .hit_tested (hit_tested),
+    .hit_word_9 (ev_hit_word),
+    .clear      (hits_clear),
+    .copy       (hits_copy),
+    .hits_eye   (hits_eye),
+    .hits_upper (hits_upper),
+    .hits_lower (hits_lower)
+  );
+
   // --------------------------------------------------------------------------
   // Records, histograms and spectrum
   // --------------------------------------------------------------------------
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/goertzel_coefficient.sv",
     "rtl/goertzel_unit.sv",
     "rtl/histogram_lane.sv",
+    "rtl/hit_counters.sv",
     "rtl/input_stage.sv",
     "rtl/interpolator.sv",
     "rtl/jitter_unit.sv",
diff --git a/model/selftest.py b/model/selftest.py
index b01558e..1ab63f6 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -25,6 +25,7 @@ HIST_CFG      = 0x024
 RECORD_LEN    = 0x028
 RATIO         = 0x02C
 HOLDOFF       = 0x030
+MASK_CTRL     = 0x034
 POINTS_TESTED = 0x040
 CROSSINGS     = 0x044
 BIN_UPDATES   = 0x04C
@@ -38,6 +39,9 @@ WINDOWS       = 0x068
 PJ_BINS_LO    = 0x08C
 PJ_BINS_HI    = 0x090
 FRAME_SEQ     = 0x098
+HITS_EYE      = 0x09C
+HITS_UPPER    = 0x0A0
+HITS_LOWER    = 0x0A4
 VERTICES      = 0x400
 HISTOGRAMS    = 0x1000
 
@@ -436,12 +440,15 @@ def steep_run(segments):
     stimulus = NrzStimulus(2e9, rise_sigma=EDGE_RISE, phase=0.15)
     expected = {}
     received = []
+    counted = []
     harness.step(stimulus.word(), sync=1)
     for n in range(1500):
         result = harness.step(stimulus.word())
         word = harness.model.state()
         hits = reference_hits(breakpoints, segments, word["points"], word["word_phi0"],
                               word["word_f"])
+        counted.append((word["word_edge"], [sum(1 for hit in hits if hit[1] >> c & 1)
+                                            for c in range(3)]))
         if hits:
             first = hits[0]
             expected[word["word_timestamp"]] = (first[0], first[1], len(hits), first[2] & 0x3FF,
@@ -456,6 +463,13 @@ def steep_run(segments):
         assert expected.pop(timestamp) == fields, timestamp
     assert all(timestamp > 1490 for timestamp in expected)
 
+    # per-condition hit counts of the words past edge 10
+    passed = harness.model.edge - 10
+    totals = [sum(counts[c] for edge, counts in counted if edge <= passed) for c in range(3)]
+    assert all(totals), totals
+    read = hit_counts(harness)[1:]
+    assert read == totals, (read, totals)
+
 
 def test_r14_steep_s8():
     steep_run(8)
@@ -633,6 +647,82 @@ def test_holdoff():
     assert harness.read(REC_WRITTEN) == 0
 
 
+def hit_counts(harness):
+    return [harness.read(address) for address in (POINTS_TESTED, HITS_EYE, HITS_UPPER, HITS_LOWER)]
+
+
+def test_hit_counters():
+    # Flat bounds: the bands lie inside the eye, so 75 is in the eye and
+    # above the upper band, and -75 in the eye and below the lower band
+    harness = Harness()
+    harness.bound(0, [(0, 100)])
+    harness.bound(1, [(0, -100)])
+    harness.bound(2, [(0, 50)])
+    harness.bound(3, [(0, -50)])
+    harness.write(CMD, 2)
+    harness.write(CTRL, MASK_EN | CDR_EN | SYNC_NCO)
+    assert hit_counts(harness) == [0, 0, 0, 0]
+
+    # every point hits eye and upper, added at the edge of POINTS_TESTED
+    harness.step([75] * 8, sync=1)
+    for _ in range(2):
+        harness.step([75] * 8)
+    for n in range(20):
+        harness.step(valid=0)
+        points, eye, upper, lower = hit_counts(harness)
+        assert eye == upper == points and lower == 0, (n, points, eye, upper)
+        assert (points != 0) == (n >= 7), (n, points)
+    assert hit_counts(harness) == [47, 47, 47, 0]
+    assert harness.read(HIT_WORDS) == 3
+
+    harness.step([-75] * 8)
+    harness.step([-75] * 8)
+    harness.idle_cycles(20)
+    assert hit_counts(harness) == [78, 78, 47, 31]
+
+    # disabled conditions hold even where they are met
+    harness.write(MASK_CTRL, 6)
+    harness.step([75] * 8)
+    harness.step([75] * 8)
+    harness.idle_cycles(20)
+    assert hit_counts(harness) == [109, 78, 78, 31]
+    harness.write(MASK_CTRL, 1)
+    harness.step([200] * 8)
+    harness.idle_cycles(20)
+    assert hit_counts(harness) == [124, 78, 78, 31]
+    assert harness.read(HIT_WORDS) == 7
+
+    # HITS reads return the copies of the last POINTS_TESTED read
+    harness.write(MASK_CTRL, 7)
+    harness.step([75] * 8)
+    harness.idle_cycles(20)
+    assert [harness.read(address) for address in (HITS_EYE, HITS_UPPER, HITS_LOWER)] == [78, 78, 31]
+    assert hit_counts(harness) == [139, 93, 93, 31]
+
+    # START keeps the counters and copies, CLEAR clears both
+    harness.write(CMD, 1)
+    assert [harness.read(address) for address in (HITS_EYE, HITS_UPPER, HITS_LOWER)] == [93, 93, 31]
+    assert hit_counts(harness) == [139, 93, 93, 31]
+    harness.write(CMD, 4)
+    assert [harness.read(address) for address in (HITS_EYE, HITS_UPPER, HITS_LOWER)] == [0, 0, 0]
+    assert hit_counts(harness) == [0, 0, 0, 0]
+
+    # 32-bit wrap
+    harness.model.counters.hits_eye = (1 << 32) - 10
+    harness.step([75] * 8)
+    harness.idle_cycles(20)
+    assert hit_counts(harness) == [15, 5, 15, 0]
+
+    # cleared by the core reset, copies included
+    for _ in range(4):
+        harness.model.cycle(0, [0] * 8, 0, 0, 1)
+    for _ in range(4):
+        harness.model.cycle(1, [0] * 8, 0, 0, 1)
+    assert [harness.read(address) for address in (HITS_EYE, HITS_UPPER, HITS_LOWER)] == [0, 0, 0]
+    assert hit_counts(harness) == [0, 0, 0, 0]
+    assert harness.read(STATUS) >> 8 == 1
+
+
 def test_r13_reset_timing():
     # rst_n sampled low two edges before a hit's trigger edge
     harness = Harness()
@@ -653,7 +743,7 @@ def test_r13_reset_timing():
     outputs = [model.cycle(1, [5] * 8, 1, 0, 1) for _ in range(12)]
     records = [result["trg_rec_data"] for result in outputs if result["trg_rec_valid"]]
     assert records == [], "mask unarmed after reset"
-    assert model.apb(STATUS, 0, 0) == (0, 0)
+    assert model.apb(STATUS, 0, 0) == (1 << 8, 0)
     hit_setup(harness)
     model.cycle(1, [5] * 8, 1, 0, 1)
     outputs = [model.cycle(1, [5] * 8, 1, 0, 1) for _ in range(11)]
@@ -686,6 +776,7 @@ TESTS = [
     test_point_15_before_lost_word,
     test_frame_sequence,
     test_holdoff,
+    test_hit_counters,
     test_r13_reset_timing,
 ]
 
diff --git a/model/trigger_engine_model.py b/model/trigger_engine_model.py
index 17349f4..1022e0f 100644
--- a/model/trigger_engine_model.py
+++ b/model/trigger_engine_model.py
@@ -5,7 +5,7 @@
 
 from .front_end import FrontEnd, interpolate, time_interval_errors
 from .jitter import CLEAR, DONE, RUN, WAIT, JitterUnit
-from .mask import ArmedMask, test_points
+from .mask import EYE, LOWER, UPPER, ArmedMask, test_points
 from .trigger import TriggerUnit, record_word
 
 # ----------------------------------------------------------------------------
@@ -27,6 +27,10 @@ RECORD_LEN  = 0x028
 RATIO       = 0x02C
 HOLDOFF     = 0x030
 MASK_CTRL   = 0x034
+POINTS_TESTED = 0x040
+HITS_EYE    = 0x09C
+HITS_UPPER  = 0x0A0
+HITS_LOWER  = 0x0A4
 
 # offset: (reset value, writable bits)
 SETTINGS = {
@@ -105,7 +109,7 @@ class Counters:
 
     __slots__ = ("points_tested", "crossings", "cross_dropped", "bin_updates", "hit_words",
                  "triggers", "record_written", "record_dropped", "tie_sum", "tie_count",
-                 "windows", "interrupts", "record_done", "spectrum_done", "drop_event")
+                 "windows", "hits_eye", "hits_upper", "hits_lower", "hits_copy", "interrupts", "record_done", "spectrum_done", "drop_event")
 
     def __init__(self):
         self.clear()
@@ -126,6 +130,10 @@ class Counters:
         self.tie_sum = 0
         self.tie_count = 0
         self.windows = 0
+        self.hits_eye = 0
+        self.hits_upper = 0
+        self.hits_lower = 0
+        self.hits_copy = (0, 0, 0)
 
 
 # ----------------------------------------------------------------------------
@@ -220,11 +228,15 @@ class TriggerEngineModel:
         trigger = 0
         entry = self.ring[(edge - TIE_STAGE) & 15]
         if entry is not None and entry[1] == edge - TIE_STAGE:
-            timestamp, capture_edge, errors, timed, dropped, tested, hit, _, _, word_settings = entry
+            (timestamp, capture_edge, errors, timed, dropped, tested, hit, _, _, word_settings,
+             conditions) = entry
             if tested:
                 counters.points_tested += tested
                 if hit is not None:
                     counters.hit_words += 1
+                    counters.hits_eye += conditions[0]
+                    counters.hits_upper += conditions[1]
+                    counters.hits_lower += conditions[2]
                     if self.trigger_unit.fire(capture_edge, word_settings.holdoff):
                         trigger = 1
                         counters.triggers += 1
@@ -267,6 +279,7 @@ class TriggerEngineModel:
         dropped = 0
         tested = 0
         hit = None
+        conditions = None
         total = 0
         points = None
 
@@ -287,17 +300,24 @@ class TriggerEngineModel:
                     tested = used
                     hits = test_points(points, phase, frequency, ranges, used)
                     if hits:
+                        flags = [settings.armed_mask.conditions(
+                                     ((phase + k * frequency) & 0xFFFFFF) >> 12, points[k],
+                                     settings.mask_control)
+                                 for k in hits]
                         first = hits[0]
                         ph = ((phase + first * frequency) & 0xFFFFFF) >> 12
-                        flags = settings.armed_mask.conditions(ph, points[first],
-                                                               settings.mask_control)
-                        hit = (first, flags, len(hits), points[first], ph >> 6)
+                        hit = (first, flags[0], len(hits), points[first], ph >> 6)
+
+                        # A point inside the eye and beyond a band counts in both
+                        conditions = (sum(1 for flag in flags if flag & EYE),
+                                      sum(1 for flag in flags if flag & UPPER),
+                                      sum(1 for flag in flags if flag & LOWER))
         if not settings.cdr_enable:
             front_end.disable()
 
         front_end.advance(phase, frequency, total, settings)
         self.ring[capture_edge & 15] = (timestamp, capture_edge, errors, timed, dropped, tested,
-                                        hit, phase, frequency, settings)
+                                        hit, phase, frequency, settings, conditions)
         self.last_word = (capture_edge, timestamp, points, phase, frequency, errors, hit)
 
     # ------------------------------------------------------------------------
@@ -379,7 +399,8 @@ class TriggerEngineModel:
                   | jitter_unit.finish_busy << 3
                   | jitter_unit.frame_valid << 4
                   | jitter_unit.front << 5
-                  | (self.armed_mask is not None) << 7)
+                  | (self.armed_mask is not None) << 7
+                  | 1 << 8)
         return {
             0x000: IDENTIFICATION,
             CTRL: self.registers[CTRL],
@@ -395,7 +416,7 @@ class TriggerEngineModel:
             RATIO: self.registers[RATIO],
             HOLDOFF: self.registers[HOLDOFF],
             MASK_CTRL: self.registers[MASK_CTRL],
-            0x040: counters.points_tested,
+            POINTS_TESTED: counters.points_tested,
             0x044: counters.crossings,
             0x048: counters.cross_dropped,
             0x04C: counters.bin_updates,
@@ -418,10 +439,17 @@ class TriggerEngineModel:
             0x090: jitter_unit.periodic_bins >> 32,
             0x094: jitter_unit.periodic_count,
             0x098: jitter_unit.frame_sequence,
+            HITS_EYE: counters.hits_copy[0],
+            HITS_UPPER: counters.hits_copy[1],
+            HITS_LOWER: counters.hits_copy[2],
         }
 
     # Offsets of the register region without a register read 0 and take no write.
     def read_register(self, address):
+        # A POINTS_TESTED read takes copies of the hit counters at its own edge
+        if address == POINTS_TESTED:
+            counters = self.counters
+            counters.hits_copy = (counters.hits_eye, counters.hits_upper, counters.hits_lower)
         return self.read_map().get(address, 0) & WORD_MASK, 0
 
     def oscillator_word(self):
diff --git a/tb/trigger_engine_tb.sv b/tb/trigger_engine_tb.sv
index f5631ac..65e1f19 100644
--- a/tb/trigger_engine_tb.sv
+++ b/tb/trigger_engine_tb.sv
@@ -5,6 +5,11 @@
 
 `timescale 1ns/1ps
 
+// A build that regenerates the cases elsewhere passes their folder
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases/"
+`endif
+
 module trigger_engine_tb;
 
   // --------------------------------------------------------------------------
@@ -51,12 +56,18 @@ module trigger_engine_tb;
   localparam int FIGURE_LOAD_BEGIN = 4;
   localparam int FIGURE_LOAD_END   = 5;
   localparam int FIGURE_LOOP       = 6;
+  localparam int FIGURE_HIT_RATIO  = 7;
+  localparam int FIGURE_HIT_EQUAL  = 8;
 
   // Read slots of the figures
   localparam int SLOT_POINTS      = 1;
   localparam int SLOT_DROPPED     = 2;
   localparam int SLOT_WINDOWS     = 3;
   localparam int SLOT_BIN_UPDATES = 4;
+  localparam int SLOT_HIT_POINTS  = 5;
+  localparam int SLOT_HITS_EYE    = 6;
+  localparam int SLOT_HITS_UPPER  = 7;
+  localparam int SLOT_HITS_LOWER  = 8;
 
   // Used points of a tested word before a valid and an invalid word
   localparam int POINTS_FULL  = 16;
@@ -187,7 +198,7 @@ module trigger_engine_tb;
     if ($value$plusargs("period_ns=%f", period_ns)) begin
       period_ps = $rtoi(period_ns * 1000.0 + 0.5);
     end
-    case_file = {"tests/cases/", test_name, ".hex"};
+    case_file = {`CASE_DIR, test_name, ".hex"};
   end
 
   // Core clock split into whole picoseconds, so the period is exact
@@ -496,6 +507,7 @@ module trigger_engine_tb;
 
   logic [31:0] slot [16];
   bit          operations_done = 1'b0;
+  string       hit_names [3] = '{"HITS_EYE", "HITS_UPPER", "HITS_LOWER"};
 
   function automatic string describe(input int index);
     return $sformatf("operation %0d (code %0h, address %h)", index, op_code[index], op_addr[index]);
@@ -535,9 +547,10 @@ module trigger_engine_tb;
   endfunction
 
   task automatic print_figure(input int figure, input int expected);
-    longint full_points;
-    longint untested;
-    int     latency;
+    longint      full_points;
+    longint      untested;
+    int          latency;
+    logic [31:0] hits;
 
     case (figure)
       // A tested word before an invalid word adds 15 points and stays out of the quotient.
@@ -589,6 +602,36 @@ module trigger_engine_tb;
           end
         end
       end
+      // Counters read in one burst with no tested word in flight
+      FIGURE_HIT_RATIO: begin
+        if (slot[SLOT_HIT_POINTS] == 0) begin
+          fail("hit ratio: no points tested");
+        end else begin
+          foreach (hit_names[i]) begin
+            if (slot[SLOT_HITS_EYE + i] > slot[SLOT_HIT_POINTS]) begin
+              fail($sformatf("%s is %0d, above POINTS_TESTED %0d", hit_names[i],
+                             slot[SLOT_HITS_EYE + i], slot[SLOT_HIT_POINTS]));
+            end
+          end
+          $display("hit ratio eye %s upper %s lower %s",
+                   exact_quotient(longint'(slot[SLOT_HITS_EYE]), longint'(slot[SLOT_HIT_POINTS])),
+                   exact_quotient(longint'(slot[SLOT_HITS_UPPER]), longint'(slot[SLOT_HIT_POINTS])),
+                   exact_quotient(longint'(slot[SLOT_HITS_LOWER]), longint'(slot[SLOT_HIT_POINTS])));
+        end
+      end
+      // Each counter set in the expectation equals POINTS_TESTED, the others are 0
+      FIGURE_HIT_EQUAL: begin
+        if (slot[SLOT_HIT_POINTS] == 0) begin
+          fail("hit burst: no points tested");
+        end
+        foreach (hit_names[i]) begin
+          hits = expected[i] ? slot[SLOT_HIT_POINTS] : '0;
+          if (slot[SLOT_HITS_EYE + i] !== hits) begin
+            fail($sformatf("%s is %0d in a burst with POINTS_TESTED %0d, expected %0d", hit_names[i],
+                           slot[SLOT_HITS_EYE + i], slot[SLOT_HIT_POINTS], hits));
+          end
+        end
+      end
       default: begin
         fail($sformatf("unknown figure %0d", figure));
       end
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index ec91a2f..a19c576 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -67,10 +67,14 @@ PJ_BINS_LO    = 0x08C
 PJ_BINS_HI    = 0x090
 PJ_COUNT      = 0x094
 FRAME_SEQ     = 0x098
+HITS_EYE      = 0x09C
+HITS_UPPER    = 0x0A0
+HITS_LOWER    = 0x0A4
 
 SETTINGS = (CTRL, THRESHOLD, NCO_FREQ, LOOP_GAIN, HIST_CFG, RECORD_LEN, RATIO, HOLDOFF, MASK_CTRL)
+HITS     = (HITS_EYE, HITS_UPPER, HITS_LOWER)
 COUNTERS = (POINTS_TESTED, CROSSINGS, CROSS_DROPPED, BIN_UPDATES, HIT_WORDS, TRIGGERS,
-            REC_WRITTEN, REC_DROPPED, TIE_SUM, TIE_COUNT, WINDOWS)
+            REC_WRITTEN, REC_DROPPED, TIE_SUM, TIE_COUNT, WINDOWS) + HITS
 RESULTS = (FLOOR_LO, FLOOR_HI, PJ_LO, PJ_HI, RJ_LO, RJ_HI, PJ_BINS_LO, PJ_BINS_HI, PJ_COUNT)
 
 # CTRL bits
@@ -188,11 +192,15 @@ FIGURE_LATENCY    = 3
 FIGURE_LOAD_BEGIN = 4
 FIGURE_LOAD_END   = 5
 FIGURE_LOOP       = 6
+FIGURE_HIT_RATIO  = 7
+FIGURE_HIT_EQUAL  = 8
 
 SLOT_POINTS      = 1
 SLOT_DROPPED     = 2
 SLOT_WINDOWS     = 3
 SLOT_BIN_UPDATES = 4
+SLOT_HIT_POINTS  = 5
+SLOT_HITS        = (6, 7, 8)
 
 # Trigger expectation codes
 TRIGGER_HIGH = 1
@@ -799,6 +807,20 @@ def ready_pattern(duty, period=16):
     return lambda step: (step * 5) % period < duty
 
 
+def hit_ratio(s, **fields):
+    """POINTS_TESTED and the hit counters in one burst, and the bench's ratio check."""
+    points = s.read(POINTS_TESTED, slot=SLOT_HIT_POINTS, **fields)
+    hits = [s.read(addr, slot=slot, **fields) for addr, slot in zip(HITS, SLOT_HITS)]
+    s.figure(FIGURE_HIT_RATIO)
+    return points, hits
+
+
+def hit_deltas(s, outcome, before, after):
+    """Change of each hit counter between two groups of reads."""
+    return [(s.value(outcome, later) - s.value(outcome, earlier)) & 0xFFFFFFFF
+            for earlier, later in zip(before, after)]
+
+
 # ----------------------------------------------------------------------------
 # Runs
 # ----------------------------------------------------------------------------
@@ -830,6 +852,7 @@ def run_workload():
     s.read(BIN_UPDATES, slot=SLOT_BIN_UPDATES)
     for figure in (FIGURE_POINTS, FIGURE_DROPPED, FIGURE_BIN_UPDATE, FIGURE_LATENCY):
         s.figure(figure)
+    _, load_hits = hit_ratio(s)
     read_all(s, (CROSSINGS, HIT_WORDS, TRIGGERS, REC_WRITTEN, REC_DROPPED, TIE_SUM, TIE_COUNT,
                  NCO_FREQ_NOW, STATUS, IRQ_STATUS) + RESULTS)
     for lane in range(4):
@@ -845,6 +868,7 @@ def run_workload():
     check_irq(s)
     loop_start = s.cursor
     s.check("about 50 triggers", lambda o: 40 <= sum(o.trigger[:loop_start]) <= 60)
+    s.check("upper band hits in the load", lambda o: s.value(o, load_hits[1]) > 0)
 
     # Loop latency, after the load so that the power window stays as it is
     loop_latency(s)
@@ -877,7 +901,7 @@ def loop_latency(s):
     s.constant(LOOP_WORDS, LOOP_HIGH)
     s.idle(40)
     phase = s.read(NCO_PHASE)
-    read_all(s, (NCO_FREQ_NOW, CROSSINGS, HIT_WORDS, TRIGGERS))
+    read_all(s, (NCO_FREQ_NOW, CROSSINGS, HIT_WORDS, TRIGGERS, POINTS_TESTED) + HITS)
     s.figure(FIGURE_LOOP, derive=lambda o: first_corrected(o, crossing) + OSCILLATOR_STAGE)
     s.check("one crossing, corrected by 1/16 UI",
             lambda o: o.model.counters.crossings == 1 and s.value(o, phase) == LOOP_PHASE)
@@ -929,7 +953,7 @@ def run_mask_alone():
     s.figure(FIGURE_LOAD_END)
     s.idle(40)
     read_all(s, (POINTS_TESTED, CROSSINGS, CROSS_DROPPED, HIT_WORDS, TRIGGERS, REC_WRITTEN,
-                 BIN_UPDATES, TIE_COUNT, NCO_FREQ_NOW, STATUS, CTRL))
+                 BIN_UPDATES, TIE_COUNT, NCO_FREQ_NOW, STATUS, CTRL) + HITS)
     s.check("no trigger on a passing mask", lambda o: sum(o.trigger) == 0)
     return s
 
@@ -954,7 +978,7 @@ def run_cdr_lock():
     s.idle(40)
     wait_record(s, spectrum=False)
     read_all(s, (TIE_SUM, TIE_COUNT, CROSSINGS, CROSS_DROPPED, POINTS_TESTED, HIT_WORDS,
-                 NCO_FREQ_NOW, WINDOWS, BIN_UPDATES, PJ_COUNT, FLOOR_LO, STATUS, IRQ_STATUS))
+                 NCO_FREQ_NOW, WINDOWS, BIN_UPDATES, PJ_COUNT, FLOOR_LO, STATUS, IRQ_STATUS) + HITS)
     for k in range(60, 68):
         s.read(histogram_address(0, k))
     for k in (0, 63, 64, 127):
@@ -1252,10 +1276,38 @@ def run_core_reset():
     s.read(STATUS)
     s.barrier()
     s.idle(20)
-    read_all(s, (STATUS, POINTS_TESTED, CROSSINGS, IRQ_STATUS, NCO_FREQ_NOW, vertex_address(1, 9)))
+    read_all(s, (STATUS, POINTS_TESTED, CROSSINGS, IRQ_STATUS, NCO_FREQ_NOW, vertex_address(1, 9))
+             + HITS)
+
+    # Hit counters in mid-traffic, then cleared by a reset from rst_n
+    s.write_bound(2, [(0, RESET_BAND)])
+    s.write_bound(3, [(0, -RESET_BAND)])
+    s.write(CTRL, MASK_EN | CDR_EN | SYNC_NCO)
+    s.arm()
+    s.add(word, sync=True)
+    s.constant(RESET_HIT_WORDS - 1, word)
+    s.idle(20)
+    counted = [s.read(addr) for addr in (POINTS_TESTED, HIT_WORDS) + HITS]
+    s.barrier()
+    s.constant(20, word)
+    for _ in range(12):
+        s.add(word, reset_n=False)
+    s.constant(40, word)
+    cleared = [s.read(addr) for addr in HITS + (POINTS_TESTED, HIT_WORDS)]
+    s.constant(100, word)
+    s.barrier()
+    s.check("every hit counter counts before the reset",
+            lambda o: all(s.value(o, read) for read in counted))
+    s.check("every hit counter reads 0 after the reset",
+            lambda o: not any(s.value(o, read) for read in cleared))
     return s
 
 
+# Bands close enough to the word's extremes that each condition hits
+RESET_HIT_WORDS = 120
+RESET_BAND      = 240
+
+
 def run_reset_trigger():
     """Core reset just before a trigger, then full load after a reset."""
     s = Scenario("reset_trigger")
@@ -1304,7 +1356,7 @@ def run_reset_trigger():
     s.idle(20)
     wait_record(s)
     read_all(s, (STATUS, HIT_WORDS, TRIGGERS, REC_WRITTEN, POINTS_TESTED, WINDOWS, BIN_UPDATES,
-                 TIE_COUNT, IRQ_STATUS) + RESULTS)
+                 TIE_COUNT, IRQ_STATUS) + RESULTS + HITS)
     s.read(histogram_address(0, 64))
     return s
 
@@ -1329,11 +1381,14 @@ def run_mask_bounds():
     wave.restart()
     s.traffic(wave, 1, sync_first=True)
 
-    # Conditions and hold-off, changed in gaps of lost words
-    for control, holdoff in ((1, 0), (2, 5), (4, 37), (7, 1), (3, 0), (6, 300), (0, 0)):
+    # Conditions and hold-off, changed in gaps of lost words. The hit
+    # counters of each stretch are read in the gap after it.
+    phase_reads = []
+    for control, holdoff in PHASE_CONTROLS:
         s.write(MASK_CTRL, control, at=s.cursor + 4)
         s.write(HOLDOFF, holdoff)
-        for _ in range(180):
+        phase_reads.append([s.read(addr) for addr in (POINTS_TESTED,) + HITS][1:])
+        for _ in range(PHASE_GAP):
             wave.skip()
             s.add(valid=False)
         s.traffic(wave, 130)
@@ -1345,9 +1400,45 @@ def run_mask_bounds():
     s.idle(300)
     read_all(s, (POINTS_TESTED, HIT_WORDS, TRIGGERS, REC_WRITTEN, REC_DROPPED, MASK_CTRL, HOLDOFF,
                  IRQ_STATUS))
+    phase_reads.append(hit_ratio(s)[1])
     for bound in range(4):
         s.read(vertex_address(bound, 1))
 
+    # Bands inside the eye. The same words pass with every condition on, with
+    # the eye off and with the bands off; every point meets at least one
+    # condition, and points between a band and the eye's edge meet two.
+    s.write_bound(0, [(0, OVERLAP_TOP)])
+    s.write_bound(1, [(0, -OVERLAP_TOP)])
+    s.write_bound(2, [(0, OVERLAP_BAND)])
+    s.write_bound(3, [(0, -OVERLAP_BAND)])
+    s.configure([(CMD, CLEAR)])
+    s.arm()
+    overlap_reads = [[s.read(addr) for addr in (POINTS_TESTED,) + HITS]]
+    held_reads = []
+    for control in OVERLAP_CONTROLS:
+        s.write(MASK_CTRL, control)
+        s.barrier()
+        for index, samples in enumerate(OVERLAP_WORDS):
+            s.add(samples, sync=index == 0)
+        s.idle(40)
+        held_reads.append([s.read(addr) for addr in HITS])
+        overlap_reads.append([s.read(addr) for addr in (POINTS_TESTED,) + HITS])
+
+    # Bursts in sustained traffic that hits eye and upper at every point:
+    # whenever the burst executes, both copies equal POINTS_TESTED. The
+    # CLEAR after each burst lands on the traffic as well.
+    s.configure([(MASK_CTRL, EYE | UPPER | LOWER), (CMD, CLEAR)])
+    s.barrier()
+    s.add(OVERLAP_WORDS[0], sync=True)
+    for words in BURST_WORDS:
+        s.constant(words, OVERLAP_WORDS[0])
+        hit_ratio(s, mask=0)
+        s.figure(FIGURE_HIT_EQUAL, expect=EYE | UPPER)
+        s.write(CMD, CLEAR)
+    s.constant(BURST_WORDS[-1], OVERLAP_WORDS[0])
+    s.idle(40)
+    s.barrier()
+
     # Point 15 before a lost word. With no crossing since trg_sync the phases
     # are fixed, and point 15 of word 1 lies at 0.294 UI, inside the eye.
     # Before a lost word it reads 61 on a rising edge and must not hit, nor
@@ -1359,13 +1450,13 @@ def run_mask_bounds():
     s.add(LOW_WORD, sync=True)
     s.add(RISING_WORD)
     s.idle(40)
-    read_all(s, (POINTS_TESTED, CROSSINGS, HIT_WORDS, TRIGGERS, REC_WRITTEN))
+    read_all(s, (POINTS_TESTED, CROSSINGS, HIT_WORDS, TRIGGERS, REC_WRITTEN) + HITS)
     s.barrier()
     s.add(LOW_WORD, sync=True)
     s.add(RISING_WORD)
     s.add(HIGH_WORD)
     s.idle(40)
-    read_all(s, (POINTS_TESTED, CROSSINGS, HIT_WORDS, TRIGGERS, REC_WRITTEN))
+    read_all(s, (POINTS_TESTED, CROSSINGS, HIT_WORDS, TRIGGERS, REC_WRITTEN) + HITS)
 
     # Hits decided by the range pre-test. Flat bounds put every amplitude
     # outside each bound's range, so no segment compare is used. Each
@@ -1387,13 +1478,60 @@ def run_mask_bounds():
             s.add(valid=False)
     s.idle(40)
     read_all(s, (POINTS_TESTED, HIT_WORDS, TRIGGERS, REC_WRITTEN, REC_DROPPED))
+    decided = [s.read(addr) for addr in HITS]
     s.check("at least 300 records", lambda o: len(o.records) >= 300)
+    s.check("hit counters move only for enabled conditions, and each one moves",
+            lambda o: phase_counts(s, o, phase_reads))
+    s.check("16 decided hits of each condition",
+            lambda o: [s.value(o, read) for read in decided] == [16] * 3)
+    s.check("overlapping bounds count a point in two counters, and not while disabled",
+            lambda o: overlap_counts(s, o, overlap_reads))
+    s.check("HITS reads between POINTS_TESTED reads return the earlier copies",
+            lambda o: all([s.value(o, read) for read in held] == [s.value(o, read) for read in copy[1:]]
+                          for held, copy in zip(held_reads, overlap_reads)))
     s.check("steep segments, vertices on and off the breakpoints", steep_coverage)
     s.check("point 15 at 61 in the eye, hit only before a valid word", point_15_records)
     s.check("a hit by each condition at every point, decided by the pre-test", decided_records)
     return s
 
 
+# Stretches of the condition phases, each after a gap of lost words long
+# enough for its writes and the reads of the stretch before it
+PHASE_CONTROLS = ((1, 0), (2, 5), (4, 37), (7, 1), (3, 0), (6, 300), (0, 0))
+PHASE_GAP      = 420
+
+
+def phase_counts(s, outcome, reads):
+    """Reads in the gap after each stretch: counters of disabled conditions hold."""
+    moved = [False] * 3
+    for (control, _), before, after in zip(PHASE_CONTROLS, reads, reads[1:]):
+        for condition, delta in enumerate(hit_deltas(s, outcome, before, after)):
+            if not control >> condition & 1 and delta:
+                return False
+            moved[condition] |= delta > 0
+    return all(moved)
+
+
+# Flat bounds with the bands inside the eye, and words at every level
+OVERLAP_TOP      = 100
+OVERLAP_BAND     = 50
+OVERLAP_CONTROLS = (EYE | UPPER | LOWER, UPPER | LOWER, EYE)
+OVERLAP_WORDS    = ([75] * 8, [75] * 8, [-75] * 8, [-75] * 8, [0] * 8, [200] * 8, [-300] * 8)
+BURST_WORDS      = (30, 420)
+
+
+def overlap_counts(s, outcome, reads):
+    """Every point hits in the first pass, so the counts exceed the points;
+    the later passes repeat it and leave their disabled counters alone."""
+    passes = [hit_deltas(s, outcome, before, after) for before, after in zip(reads, reads[1:])]
+    points, eye, upper, lower = passes[0]
+    if not (eye and upper and lower and eye + upper + lower > points):
+        return False
+    if any(other[0] != points for other in passes[1:]):
+        return False
+    return passes[1][1:] == [0, upper, lower] and passes[2][1:] == [eye, 0, 0]
+
+
 # An eye of +/-150 from 0.25 to 0.75 UI; outside it the bounds cross
 SQUARE_TOP    = [(0, -2048), (1024, 150), (3072, 150), (4095, -2048)]
 SQUARE_BOTTOM = [(0, 2047), (1024, -150), (3072, -150), (4095, 2047)]
@@ -1535,9 +1673,9 @@ def run_record_burst():
     s.barrier()
     s.constant(40, word)
     s.idle(40)
-    read_all(s, (REC_WRITTEN, HIT_WORDS, POINTS_TESTED, CROSSINGS))
+    read_all(s, (REC_WRITTEN, HIT_WORDS, POINTS_TESTED, CROSSINGS) + HITS)
     s.write(CMD, CLEAR)
-    read_all(s, (REC_WRITTEN, REC_DROPPED, HIT_WORDS, TRIGGERS, POINTS_TESTED, CROSSINGS))
+    read_all(s, (REC_WRITTEN, REC_DROPPED, HIT_WORDS, TRIGGERS, POINTS_TESTED, CROSSINGS) + HITS)
 
     # Ready rises with the output register full and ten records behind it,
     # as 100 more arrive one a cycle: writes keep the port, none is lost.
@@ -1608,7 +1746,9 @@ def run_registers():
     s.write(POINTS_TESTED, 0xFFFFFFFF)
     s.write(ID, 0)
     s.write(FRAME_SEQ, 0xFFFF)
-    read_all(s, (POINTS_TESTED, ID, FRAME_SEQ))
+    for addr in HITS:
+        s.write(addr, 0xFFFFFFFF)
+    read_all(s, (POINTS_TESTED, ID, FRAME_SEQ) + HITS)
     s.write(vertex_address(3, 15), 0xFFFFFFFF)
     s.write(vertex_address(0, 0), 0x5A5A5A5A)
     read_all(s, (vertex_address(3, 15), vertex_address(0, 0)))
@@ -1657,7 +1797,7 @@ def run_registers():
     s.read(STATUS)
 
     # Registers that read 0
-    for addr in (0x038, 0x03C, 0x09C, 0x200, 0x3FC):
+    for addr in (0x038, 0x03C, 0x0A8, 0x200, 0x3FC):
         s.write(addr, 0xFFFFFFFF)
         s.read(addr)
 
@@ -1697,6 +1837,26 @@ def run_registers():
     s.idle(30)
     exact_phase = s.read(NCO_PHASE)
     read_all(s, (NCO_FREQ_NOW, CROSSINGS, CROSS_DROPPED))
+
+    # Hit counters: START keeps them and CLEAR clears them. The flat bounds at
+    # 0 make every point above 0 an upper hit and every point below a lower hit.
+    wait_record(s, spectrum=False)
+    s.configure([(MASK_CTRL, UPPER | LOWER), (CTRL, MASK_EN | CDR_EN | SYNC_NCO)])
+    s.barrier()
+    s.add(EXACT_WORDS[0], sync=True)
+    for i in range(1, 24):
+        s.add(EXACT_WORDS[i % 4])
+    s.idle(30)
+    counted = [s.read(addr) for addr in (POINTS_TESTED,) + HITS]
+    s.write(CMD, START)
+    kept = [s.read(addr) for addr in HITS + (POINTS_TESTED,) + HITS]
+    s.write(CMD, CLEAR)
+    cleared = [s.read(addr) for addr in HITS + (POINTS_TESTED,) + HITS]
+    s.check("upper and lower hits kept by START and cleared by CLEAR",
+            lambda o: all(s.value(o, counted[index]) for index in (0, 2, 3))
+            and [s.value(o, read) for read in kept] == [s.value(o, read) for read in counted[1:]
+                                                         + counted]
+            and not any(s.value(o, read) for read in cleared))
     s.check("NCO_PHASE moved and held", lambda o: s.value(o, phase) != 0)
     s.check("point 15 on the threshold before a higher point 0", exact_midpoints)
     s.check("NCO_PHASE moved by the exact-threshold words", lambda o: s.value(o, exact_phase) != 0)
