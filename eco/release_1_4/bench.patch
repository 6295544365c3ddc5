diff --git a/design.json b/design.json
index 65177a8..dd5ec04 100644
--- a/design.json
+++ b/design.json
@@ -85,7 +85,8 @@
       "+test=reset_trigger",
       "+test=mask_bounds",
       "+test=record_burst",
-      "+test=registers"
+      "+test=registers",
+      "+test=trigger_irq"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/trigger_engine_tb.sv b/tb/trigger_engine_tb.sv
index 65e1f19..173fcac 100644
--- a/tb/trigger_engine_tb.sv
+++ b/tb/trigger_engine_tb.sv
@@ -785,6 +785,529 @@ module trigger_engine_tb;
     operations_done = 1'b1;
   end
 
+  // --------------------------------------------------------------------------
+  // Trigger interrupt watch
+  // --------------------------------------------------------------------------
+
+  // The trigger_irq run follows TRIGGER in IRQ_STATUS and IRQ_ENABLE, the
+  // TRIGGERS counter and apb_irq from the ports. No port shows the clk edge
+  // at which an access executes, so each latency that the handshake allows
+  // is followed with its own copy of the bits: 2 to 4 edges after the first
+  // clk edge after the setup edge, from the two request synchronizer stages
+  // and execution within 5 clk cycles. A latency is dropped at its first
+  // disagreement with the design. Exactly one must be left at the end, so
+  // every register access is taken to have the same latency.
+
+  localparam int LATENCY_FIRST  = 2;
+  localparam int LATENCIES      = 3;
+  localparam int IRQ_FOLLOW     = 4;
+  localparam int IRQ_SYNC       = 2;
+  localparam int APB_RESET_SYNC = 2;
+
+  // Register words
+  localparam logic [13:0] WORD_CMD        = 14'h0002;
+  localparam logic [13:0] WORD_IRQ_STATUS = 14'h0004;
+  localparam logic [13:0] WORD_IRQ_ENABLE = 14'h0005;
+  localparam logic [13:0] WORD_TRIGGERS   = 14'h0015;
+
+  // Cases that the run must meet, by the access's edge against the trigger's edge n
+  localparam int CASE_NONE        = -1;
+  localparam int CASE_CLEAR_AT_N1 = 0;
+  localparam int CASE_CLEAR_AT_N  = 1;
+  localparam int CASE_CLEAR_AT_N2 = 2;
+  localparam int CASE_READ_AT_N1  = 3;
+  localparam int CASE_READ_AT_N2  = 4;
+  localparam int CASE_COUNT_AT_N  = 5;
+  localparam int CASE_COUNT_AT_N1 = 6;
+  localparam int CASES            = 7;
+
+  string case_names [CASES] = '{"clear at n+1", "clear at n", "clear at n+2", "IRQ_STATUS read at n+1",
+                                "IRQ_STATUS read at n+2", "TRIGGERS read at n", "TRIGGERS read at n+1"};
+
+  bit          watching      = 1'b0;
+  int          watch_edge    = 0;
+  realtime     watch_time    = -1.0;
+  logic [2:0]  reset_samples = 3'b000;
+  int          trigger_edge  = -10;
+
+  // One copy per latency
+  bit          watch_alive     [LATENCIES];
+  string       watch_fault     [LATENCIES];
+  logic        status_bit      [LATENCIES];
+  bit          status_known    [LATENCIES];
+  int          status_case     [LATENCIES];
+  int          status_rise     [LATENCIES];
+  int          last_clear      [LATENCIES];
+  logic        enable_bit      [LATENCIES];
+  logic [3:0]  other_enables   [LATENCIES];
+  bit          enable_known    [LATENCIES];
+  logic [31:0] trigger_count   [LATENCIES];
+  bit          count_known     [LATENCIES];
+  bit          count_cleared   [LATENCIES];
+  int          count_read      [LATENCIES];
+  logic        irq_pending     [LATENCIES];
+  bit          pending_known   [LATENCIES];
+  int          pending_age     [LATENCIES];
+  int          covered         [LATENCIES][CASES];
+
+  // Access in flight and what it read under each latency
+  bit          access_open      = 1'b0;
+  bit          access_placed    = 1'b0;
+  bit          access_ambiguous = 1'b0;
+  int          access_edge      = 0;
+  realtime     access_time      = 0.0;
+  logic [13:0] access_word      = '0;
+  logic        access_write     = 1'b0;
+  logic [31:0] access_wdata     = '0;
+  bit          access_done      [LATENCIES];
+  logic        read_status      [LATENCIES];
+  bit          read_status_known[LATENCIES];
+  logic        read_enable      [LATENCIES];
+  bit          read_enable_known[LATENCIES];
+  logic [31:0] read_count       [LATENCIES];
+  bit          read_count_known [LATENCIES];
+  int          read_origin      [LATENCIES];
+  int          read_case        [LATENCIES];
+
+  // APB side
+  int          apb_edges          = 0;
+  int          apb_edges_previous = 0;
+  int          presetn_low        = 0;
+  int          presetn_high       = 0;
+  bit          apb_side_reset     = 1'b1;
+
+  // Trigger to apb_irq
+  bit          irq_rise_open        = 1'b0;
+  int          irq_rise_trigger     = 0;
+  int          irq_rise_set         = 0;
+  int          irq_rises            = 0;
+  int          irq_from_trigger_min = 1000;
+  int          irq_from_trigger_max = -1;
+  int          irq_from_set_max     = -1;
+
+  initial begin
+    for (int k = 0; k < LATENCIES; k++) begin
+      watch_alive[k]   = 1'b1;
+      watch_fault[k]   = "";
+      status_bit[k]    = 1'b0;
+      status_known[k]  = 1'b0;
+      status_case[k]   = CASE_NONE;
+      status_rise[k]   = -10;
+      last_clear[k]    = -10;
+      enable_bit[k]    = 1'b0;
+      other_enables[k] = '0;
+      enable_known[k]  = 1'b0;
+      trigger_count[k] = '0;
+      count_known[k]   = 1'b0;
+      count_cleared[k] = 1'b0;
+      count_read[k]    = -10;
+      irq_pending[k]   = 1'b0;
+      pending_known[k] = 1'b0;
+      pending_age[k]   = 0;
+      access_done[k]   = 1'b0;
+      for (int i = 0; i < CASES; i++) begin
+        covered[k][i] = 0;
+      end
+    end
+    wait (loaded);
+    watching = test_name == "trigger_irq";
+  end
+
+  function automatic void watch_drop(input int k, input string message);
+    if (!watch_alive[k]) begin
+      return;
+    end
+    watch_alive[k] = 1'b0;
+    watch_fault[k] = message;
+    for (int i = 0; i < LATENCIES; i++) begin
+      if (watch_alive[i]) begin
+        return;
+      end
+    end
+    for (int i = 0; i < LATENCIES; i++) begin
+      fail($sformatf("trigger interrupt with accesses at %0d clk edges after their first: %s",
+                     LATENCY_FIRST + i, watch_fault[i]));
+    end
+  endfunction
+
+  // A write whose effect is not known from the ports
+  function automatic void watch_unknown(input logic [13:0] word, input logic [31:0] wdata);
+    for (int k = 0; k < LATENCIES; k++) begin
+      if (word == WORD_IRQ_STATUS && wdata[4]) begin
+        status_known[k] = 1'b0;
+      end
+      if (word == WORD_IRQ_ENABLE) begin
+        enable_known[k] = 1'b0;
+      end
+      if (word == WORD_CMD && wdata[2]) begin
+        count_known[k] = 1'b0;
+      end
+    end
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Core side of the watch
+  // --------------------------------------------------------------------------
+
+  always @(posedge clk) begin
+    logic trigger_seen;
+    logic reset_acts;
+    bit   executes;
+    bit   clear;
+    bit   enable_write;
+    bit   count_clear;
+    bit   pending_now_known;
+    logic pending_now;
+    bit   rise_expected;
+    bit   survivor;
+
+    if (watching) begin
+      watch_edge++;
+
+      // trg_out after the previous edge, and the synchronized reset before this one
+      trigger_seen  = trg_out === 1'b1;
+      reset_acts    = reset_samples[2];
+      reset_samples = {reset_samples[1:0], rst_n !== 1'b1};
+      if (trigger_seen) begin
+        trigger_edge = watch_edge;
+      end
+
+      // First clk edge after the setup edge; one at the same instant may or may not see it
+      if (access_open && !access_placed) begin
+        if ($realtime > access_time) begin
+          access_edge   = watch_edge;
+          access_placed = 1'b1;
+        end else begin
+          access_ambiguous = 1'b1;
+        end
+      end
+
+      // A trigger that raises the level under every latency starts a measurement
+      rise_expected = trigger_seen && !reset_acts && !irq_rise_open && !apb_side_reset && apb_irq === 1'b0 &&
+                      !(access_open && access_write && (access_word == WORD_IRQ_STATUS || access_word == WORD_IRQ_ENABLE));
+      survivor = 1'b0;
+      for (int k = 0; k < LATENCIES; k++) begin
+        survivor |= watch_alive[k];
+        if (watch_alive[k] && !(status_known[k] && status_bit[k] === 1'b0 && enable_known[k] &&
+                                enable_bit[k] === 1'b1 && other_enables[k] == 4'h0)) begin
+          rise_expected = 1'b0;
+        end
+      end
+      rise_expected &= survivor;
+      if (rise_expected) begin
+        irq_rise_open    = 1'b1;
+        irq_rise_trigger = apb_edges_previous;
+        irq_rise_set     = apb_edges;
+      end
+
+      for (int k = 0; k < LATENCIES; k++) begin
+        executes = access_open && access_placed && !access_done[k] && watch_edge == access_edge + LATENCY_FIRST + k;
+
+        // The counter took the previous edge's trigger at that edge, unless CLEAR executed there
+        if (trigger_seen && !count_cleared[k]) begin
+          trigger_count[k]++;
+        end
+        count_cleared[k] = 1'b0;
+        if (trigger_seen && count_read[k] == watch_edge - 1 && access_open && read_case[k] == CASE_NONE) begin
+          read_case[k] = CASE_COUNT_AT_N;
+        end
+
+        // Values that a read executing at this edge returns
+        if (executes) begin
+          access_done[k]       = 1'b1;
+          read_status[k]       = status_bit[k];
+          read_status_known[k] = status_known[k] && !access_ambiguous && !reset_acts;
+          read_enable[k]       = enable_bit[k];
+          read_enable_known[k] = enable_known[k] && !access_ambiguous && !reset_acts;
+          read_count[k]        = trigger_count[k];
+          read_count_known[k]  = count_known[k] && !access_ambiguous && !reset_acts;
+          read_origin[k]       = status_case[k];
+          read_case[k]         = CASE_NONE;
+          if (!access_write && access_word == WORD_IRQ_STATUS) begin
+            if (trigger_seen && status_known[k] && status_bit[k] === 1'b0) begin
+              read_case[k] = CASE_READ_AT_N1;
+            end else if (status_rise[k] == watch_edge - 1) begin
+              read_case[k] = CASE_READ_AT_N2;
+            end
+          end
+          if (!access_write && access_word == WORD_TRIGGERS) begin
+            count_read[k] = watch_edge;
+            if (trigger_seen) begin
+              read_case[k] = CASE_COUNT_AT_N1;
+            end
+          end
+        end
+
+        clear        = executes && access_write && access_word == WORD_IRQ_STATUS && access_wdata[4];
+        enable_write = executes && access_write && access_word == WORD_IRQ_ENABLE;
+        count_clear  = executes && access_write && access_word == WORD_CMD && access_wdata[2];
+
+        if (reset_acts) begin
+          status_bit[k]    = 1'b0;
+          status_known[k]  = 1'b1;
+          status_case[k]   = CASE_NONE;
+          enable_bit[k]    = 1'b0;
+          other_enables[k] = '0;
+          enable_known[k]  = 1'b1;
+          trigger_count[k] = '0;
+          count_known[k]   = 1'b1;
+        end else begin
+          // TRIGGER: a trigger at the edge of a clear wins
+          if (trigger_seen) begin
+            if (!(status_known[k] && status_bit[k] === 1'b1)) begin
+              status_rise[k] = watch_edge;
+            end
+            if (clear) begin
+              status_case[k] = CASE_CLEAR_AT_N1;
+            end else if (last_clear[k] == watch_edge - 1) begin
+              status_case[k] = CASE_CLEAR_AT_N;
+            end else begin
+              status_case[k] = CASE_NONE;
+            end
+            status_bit[k]   = 1'b1;
+            status_known[k] = 1'b1;
+          end else if (clear) begin
+            if (access_ambiguous) begin
+              status_known[k] = 1'b0;
+            end else begin
+              status_case[k] = trigger_edge == watch_edge - 1 ? CASE_CLEAR_AT_N2 : CASE_NONE;
+              status_bit[k]  = 1'b0;
+            end
+          end
+          if (clear) begin
+            last_clear[k] = watch_edge;
+          end
+
+          // IRQ_ENABLE
+          if (enable_write) begin
+            if (access_ambiguous) begin
+              enable_known[k] = 1'b0;
+            end else begin
+              enable_bit[k]    = access_wdata[4];
+              other_enables[k] = access_wdata[3:0];
+            end
+          end
+
+          // TRIGGERS, cleared by CMD.CLEAR ahead of this edge's trigger
+          if (count_clear) begin
+            if (access_ambiguous) begin
+              count_known[k] = 1'b0;
+            end else begin
+              trigger_count[k] = '0;
+              count_cleared[k] = 1'b1;
+            end
+          end
+        end
+
+        // Level that apb_irq follows; the other bits' status is not followed
+        pending_now_known = status_known[k] && enable_known[k] && other_enables[k] == 4'h0;
+        pending_now       = status_bit[k] & enable_bit[k];
+        if (pending_now_known != pending_known[k] || pending_now !== irq_pending[k]) begin
+          pending_age[k] = 0;
+        end
+        pending_known[k] = pending_now_known;
+        irq_pending[k]   = pending_now;
+      end
+
+      watch_time         = $realtime;
+      apb_edges_previous = apb_edges;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // APB side of the watch
+  // --------------------------------------------------------------------------
+
+  function automatic void watch_complete(input logic [31:0] rdata, input logic error);
+    if (error !== 1'b0) begin
+      if (access_write) begin
+        watch_unknown(access_word, access_wdata);
+      end
+      return;
+    end
+    if (access_write) begin
+      return;
+    end
+    for (int k = 0; k < LATENCIES; k++) begin
+      if (!watch_alive[k] || !access_done[k]) begin
+        continue;
+      end
+      if (access_word == WORD_IRQ_STATUS && read_status_known[k]) begin
+        if (rdata[4] !== read_status[k]) begin
+          watch_drop(k, $sformatf("IRQ_STATUS read %h, expected TRIGGER %b", rdata, read_status[k]));
+        end else begin
+          if (read_origin[k] != CASE_NONE) begin
+            covered[k][read_origin[k]]++;
+          end
+          if (read_case[k] != CASE_NONE) begin
+            covered[k][read_case[k]]++;
+          end
+        end
+      end
+      if (access_word == WORD_IRQ_ENABLE && read_enable_known[k] && rdata[4] !== read_enable[k]) begin
+        watch_drop(k, $sformatf("IRQ_ENABLE read %h, expected bit 4 at %b", rdata, read_enable[k]));
+      end
+      if (access_word == WORD_TRIGGERS && read_count_known[k]) begin
+        if (rdata !== read_count[k]) begin
+          watch_drop(k, $sformatf("TRIGGERS read %0d, expected %0d from trg_out", rdata, read_count[k]));
+        end else if (read_case[k] != CASE_NONE) begin
+          covered[k][read_case[k]]++;
+        end
+      end
+    end
+  endfunction
+
+  // Ports as they stand after the previous apb_pclk edge. They are taken at
+  // the falling edge because the bus driver's updates at a rising edge can
+  // be seen before or after that edge in the simulator.
+  logic        port_presetn = 1'b0;
+  logic        port_psel    = 1'b0;
+  logic        port_penable = 1'b0;
+  logic        port_pwrite  = 1'b0;
+  logic [15:0] port_paddr   = '0;
+  logic [31:0] port_pwdata  = '0;
+  logic [31:0] port_prdata  = '0;
+  logic        port_pready  = 1'b0;
+  logic        port_pslverr = 1'b0;
+  logic        port_irq     = 1'b0;
+
+  always @(negedge apb_pclk) begin
+    port_presetn = apb_presetn;
+    port_psel    = apb_psel;
+    port_penable = apb_penable;
+    port_pwrite  = apb_pwrite;
+    port_paddr   = apb_paddr;
+    port_pwdata  = apb_pwdata;
+    port_prdata  = apb_prdata;
+    port_pready  = apb_pready;
+    port_pslverr = apb_pslverr;
+    port_irq     = apb_irq;
+  end
+
+  always @(posedge apb_pclk) begin
+    int latency;
+    int settle;
+
+    if (watching) begin
+      apb_edges++;
+
+      // The APB side leaves its reset two edges after apb_presetn is sampled high
+      if (port_presetn !== 1'b1) begin
+        presetn_low++;
+        presetn_high   = 0;
+        apb_side_reset = 1'b1;
+        irq_rise_open  = 1'b0;
+      end else begin
+        presetn_low = 0;
+        if (apb_side_reset) begin
+          presetn_high++;
+          if (presetn_high == APB_RESET_SYNC) begin
+            apb_side_reset = 1'b0;
+            for (int k = 0; k < LATENCIES; k++) begin
+              pending_age[k] = 0;
+            end
+          end
+        end
+      end
+
+      // apb_irq here is the value after the previous edge
+      if (presetn_low > APB_RESET_SYNC + 1 && port_irq !== 1'b0) begin
+        fail($sformatf("apb_irq is %b with apb_presetn low for %0d apb_pclk cycles", port_irq, presetn_low - 1));
+      end
+      for (int k = 0; k < LATENCIES; k++) begin
+        if (!apb_side_reset && watch_alive[k] && pending_known[k] && pending_age[k] >= IRQ_FOLLOW &&
+            port_irq !== irq_pending[k]) begin
+          watch_drop(k, $sformatf("apb_irq is %b while TRIGGER and its enable have given %b for %0d apb_pclk cycles",
+                                  port_irq, irq_pending[k], pending_age[k]));
+        end
+        pending_age[k]++;
+      end
+
+      // Trigger to apb_irq, in apb_pclk edges after the trigger's edge and after the edge that set TRIGGER
+      if (irq_rise_open) begin
+        latency = apb_edges - 1 - irq_rise_trigger;
+        settle  = apb_edges - 1 - irq_rise_set;
+        if (port_irq === 1'b1) begin
+          irq_rise_open        = 1'b0;
+          irq_rises++;
+          irq_from_trigger_min = latency < irq_from_trigger_min ? latency : irq_from_trigger_min;
+          irq_from_trigger_max = latency > irq_from_trigger_max ? latency : irq_from_trigger_max;
+          irq_from_set_max     = settle > irq_from_set_max ? settle : irq_from_set_max;
+          if (settle < IRQ_SYNC) begin
+            fail($sformatf("apb_irq rose %0d apb_pclk cycles after TRIGGER was set, ahead of its synchronizer", settle));
+          end
+        end else if (settle >= IRQ_FOLLOW) begin
+          irq_rise_open = 1'b0;
+          fail($sformatf("apb_irq still low %0d apb_pclk cycles after a trigger set TRIGGER with its enable", settle));
+        end
+      end
+
+      // Accesses: setup edge, completion, or abandonment in an APB reset
+      if (port_psel === 1'b1 && port_penable === 1'b0) begin
+        access_open      = 1'b1;
+        access_placed    = 1'b0;
+        access_ambiguous = watch_time == $realtime;
+        access_time      = $realtime;
+        access_word      = port_paddr[15:2];
+        access_write     = port_pwrite;
+        access_wdata     = port_pwdata;
+        for (int k = 0; k < LATENCIES; k++) begin
+          access_done[k] = 1'b0;
+          read_case[k]   = CASE_NONE;
+        end
+        if (access_write && (access_word == WORD_IRQ_STATUS || access_word == WORD_IRQ_ENABLE)) begin
+          irq_rise_open = 1'b0;
+        end
+      end else if (access_open && port_psel === 1'b1 && port_penable === 1'b1 && port_pready === 1'b1) begin
+        watch_complete(port_prdata, port_pslverr);
+        access_open = 1'b0;
+      end else if (access_open && port_psel !== 1'b1) begin
+        if (access_write) begin
+          watch_unknown(access_word, access_wdata);
+        end
+        access_open = 1'b0;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Watch results
+  // --------------------------------------------------------------------------
+
+  task automatic watch_report();
+    int survivors;
+    int latency;
+
+    survivors = 0;
+    latency   = 0;
+    for (int k = 0; k < LATENCIES; k++) begin
+      if (watch_alive[k]) begin
+        survivors++;
+        latency = k;
+      end
+    end
+
+    if (survivors > 1) begin
+      fail($sformatf("trigger interrupt: %0d access latencies fit every access, so no edge is pinned", survivors));
+    end else if (survivors == 1) begin
+      $display("trigger irq: accesses execute %0d clk edges after the first clk edge after their setup edge",
+               LATENCY_FIRST + latency);
+      for (int i = 0; i < CASES; i++) begin
+        $display("trigger irq: %s checked %0d times", case_names[i], covered[latency][i]);
+        if (covered[latency][i] == 0) begin
+          fail($sformatf("trigger interrupt: no %s against a trigger was checked", case_names[i]));
+        end
+      end
+    end
+
+    if (irq_rises == 0) begin
+      fail("trigger interrupt: no trigger raised apb_irq with the enable set");
+    end else begin
+      $display("trigger irq: apb_irq rose %0d to %0d apb_pclk cycles after trg_out, at most %0d after TRIGGER was set, over %0d triggers",
+               irq_from_trigger_min, irq_from_trigger_max, irq_from_set_max, irq_rises);
+    end
+  endtask
+
   // --------------------------------------------------------------------------
   // End of run
   // --------------------------------------------------------------------------
@@ -794,6 +1317,9 @@ module trigger_engine_tb;
       return;
     end
     run_ended = 1'b1;
+    if (watching) begin
+      watch_report();
+    end
     if (records_received != u_records.expected_count) begin
       fail($sformatf("%0d records received, %0d expected", records_received, u_records.expected_count));
     end
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 7515b7a..6424ae7 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -96,6 +96,7 @@ RECORD_DONE = 0x1
 SPEC_DONE   = 0x2
 ARM_DONE    = 0x4
 REC_DROP    = 0x8
+TRIGGER     = 0x10
 
 # STATUS fields
 STATE_MASK  = 0x07
@@ -1957,6 +1958,224 @@ def exact_midpoints(outcome):
     return True
 
 
+# ----------------------------------------------------------------------------
+# Trigger interrupt
+# ----------------------------------------------------------------------------
+
+# Reads whose TRIGGER bit depends on the edge at which they execute compare
+# the other bits here. The bench checks the bit at the exact edge.
+BESIDE_TRIGGER = 0xFFFFFFFF & ~TRIGGER
+
+# Trials of a sweep. Each one adds a word ahead of the access, which moves
+# the access by 941 ps against apb_pclk.
+PHASE_TRIALS = 17
+
+# Words from an access's tag to the hit word. With these the trigger falls
+# from about five edges before to five edges after the access's execution.
+TRIAL_LEADS = (3, 4)
+
+# Words after the hit word, which hold the next access until the trigger is out
+TRIAL_TAIL = 24
+
+
+def hit(s, wave):
+    """Traffic up to and including one word with a sample above the upper band."""
+    while True:
+        samples = wave.word()
+        changed = glitch(samples, "upper")
+        if changed is not None:
+            s.add(changed)
+            return s.cursor - 1
+        s.add(samples)
+
+
+def trigger_setup(s):
+    """Bands alone at +/-420, so only a word with a glitch hits."""
+    s.configure([(THRESHOLD, threshold(0, 40)), (MASK_CTRL, UPPER | LOWER), (HOLDOFF, 4),
+                 (CTRL, MASK_EN | CDR_EN | REC_EN | SYNC_NCO)])
+    s.arm()
+
+
+def resume(s):
+    """Stall until every operation has ended, then restart the words.
+
+    The stall's length differs between the model's timelines and the bench,
+    so the word before the restart must be invalid in both.
+    """
+    s.barrier()
+    s.idle(1, sync_first=True)
+
+
+def phase_trial(s, wave, trial, access, lead=TRIAL_LEADS[0]):
+    """An access tagged a few words before a hit word, after a stall that
+    ends on an apb_pclk edge and one more word for each trial; returns the
+    hit word's step."""
+    resume(s)
+    s.traffic(wave, 4 + trial)
+    access(s)
+    s.traffic(wave, lead)
+    step = hit(s, wave)
+    s.traffic(wave, TRIAL_TAIL)
+    return step
+
+
+def run_trigger_irq():
+    """IRQ_STATUS and IRQ_ENABLE bit 4 against triggers, clears and resets."""
+    s = Scenario("trigger_irq")
+    wave = Signal(4.0, seed=97)
+    hits = []
+
+    # Reset values and release detection
+    eye_mask(s)
+    read_all(s, (IRQ_STATUS, IRQ_ENABLE))
+    s.write(IRQ_ENABLE, REC_DROP)
+    s.write(IRQ_ENABLE, REC_DROP | TRIGGER)
+    detected = s.read(IRQ_ENABLE)
+    s.write(IRQ_ENABLE, REC_DROP)
+    restored = s.read(IRQ_ENABLE)
+    s.write(IRQ_ENABLE, 0)
+    trigger_setup(s)
+
+    # Set by a trigger in traffic, kept by a write of 0 and cleared by a write of 1
+    s.traffic(wave, 60, sync_first=True)
+    hits.append(hit(s, wave))
+    s.traffic(wave, 20)
+    first_set = s.read(IRQ_STATUS)
+    s.read(TRIGGERS)
+    s.write(IRQ_STATUS, 0xF)
+    kept = s.read(IRQ_STATUS)
+    s.write(IRQ_STATUS, TRIGGER)
+    cleared = s.read(IRQ_STATUS)
+    s.traffic(wave, 300)
+
+    # Clears, reads and counter reads around a trigger at every phase
+    trials = [(lead, trial) for lead in TRIAL_LEADS for trial in range(PHASE_TRIALS)]
+    for lead, trial in trials:
+        hits.append(phase_trial(s, wave, trial, lambda s: s.write(IRQ_STATUS, TRIGGER), lead))
+        s.read(IRQ_STATUS, mask=BESIDE_TRIGGER)
+    for lead, trial in trials:
+        s.write(IRQ_STATUS, TRIGGER)
+        hits.append(phase_trial(s, wave, trial, lambda s: s.read(IRQ_STATUS, mask=BESIDE_TRIGGER), lead))
+    for lead, trial in trials:
+        hits.append(phase_trial(s, wave, trial, lambda s: s.read(TRIGGERS, mask=0), lead))
+    s.read(TRIGGERS)
+
+    # Enable writes around a trigger at every phase, with TRIGGER clear
+    for trial in range(PHASE_TRIALS // 2):
+        s.write(IRQ_STATUS, TRIGGER)
+        s.write(IRQ_ENABLE, 0)
+        hits.append(phase_trial(s, wave, 2 * trial, lambda s: s.write(IRQ_ENABLE, TRIGGER)))
+        check_irq(s)
+    s.write(IRQ_STATUS, TRIGGER)
+    check_irq(s)
+
+    # apb_irq from a trigger with the enable set, then the clear
+    for trial in range(PHASE_TRIALS // 2):
+        resume(s)
+        s.traffic(wave, 8 + 2 * trial)
+        hits.append(hit(s, wave))
+        s.traffic(wave, 30)
+        check_irq(s)
+        s.write(IRQ_STATUS, TRIGGER)
+        check_irq(s)
+
+    # Enable cleared and set again while TRIGGER is set
+    resume(s)
+    s.traffic(wave, 10)
+    hits.append(hit(s, wave))
+    s.traffic(wave, 30)
+    check_irq(s)
+    s.write(IRQ_ENABLE, 0)
+    check_irq(s)
+    held = s.read(IRQ_STATUS)
+    s.traffic(wave, 150)
+    resume(s)
+    s.traffic(wave, 10)
+    hits.append(hit(s, wave))
+    s.traffic(wave, 30)
+    check_irq(s)
+    s.write(IRQ_ENABLE, TRIGGER)
+    check_irq(s)
+    s.traffic(wave, 150)
+
+    # Core reset alone in traffic with both bits set, and the first access
+    # after it; rst_n falls one or two words before a trigger, which fires
+    resets = []
+    for length, offset, lead in CORE_RESETS:
+        resume(s)
+        s.traffic(wave, 10)
+        s.write(IRQ_ENABLE, TRIGGER)
+        hits.append(hit(s, wave))
+        s.traffic(wave, 60)
+        check_irq(s)
+        resume(s)
+        s.traffic(wave, 10)
+        if lead:
+            trigger = hit(s, wave) + TIE_STAGE
+            hits.append(trigger - TIE_STAGE)
+            s.traffic(wave, trigger - lead - s.cursor)
+            s.check("trigger %d words after rst_n falls fires" % lead,
+                    lambda o, trigger=trigger: o.trigger[trigger] == 1)
+        start = s.cursor
+        if length > 40:
+            s.read_error(IRQ_STATUS, at=start + 10)
+        for _ in range(length):
+            s.add(wave.word(), reset_n=False)
+        first, second = (IRQ_STATUS, IRQ_ENABLE) if len(resets) % 2 == 0 else (IRQ_ENABLE, IRQ_STATUS)
+        s.operation(READ_EITHER, at=start + length + offset, addr=first, expect=0, model=False)
+        s.operation(READ_EITHER, addr=second, expect=0, model=False)
+        s.traffic(wave, 4)
+        resets.append([s.read(addr) for addr in (IRQ_STATUS, IRQ_ENABLE)])
+        check_irq(s)
+        s.traffic(wave, 100)
+        s.idle(20)
+        trigger_setup(s)
+
+    # APB reset alone in traffic: a trigger inside it sets TRIGGER, and both
+    # bits keep their values; the first access after the reset reads them
+    s.write(IRQ_ENABLE, TRIGGER)
+    s.write(IRQ_STATUS, TRIGGER)
+    resume(s)
+    s.traffic(wave, 10)
+    s.operation(APB_RESET, addr=IRQ_STATUS, hold=2, length=8)
+    inside = [s.read(addr) for addr in (IRQ_STATUS, IRQ_ENABLE)]
+    check_irq(s)
+    s.traffic(wave, APB_RESET_HIT)
+    hits.append(hit(s, wave))
+    s.traffic(wave, 250)
+    resume(s)
+    s.traffic(wave, 10)
+    s.operation(APB_RESET, addr=IRQ_ENABLE, hold=2, length=6)
+    across = [s.read(addr) for addr in (IRQ_STATUS, IRQ_ENABLE)]
+    check_irq(s)
+    s.traffic(wave, 250)
+    s.idle(20)
+    read_all(s, (TRIGGERS, IRQ_STATUS, IRQ_ENABLE))
+
+    s.check("every hit word triggers once, and nothing else does",
+            lambda o: [step for step in range(len(o.trigger)) if o.trigger[step]]
+            == [step + TIE_STAGE for step in hits])
+    s.check("release detection reads bit 4 and the old value after it",
+            lambda o: s.value(o, detected) == REC_DROP | TRIGGER and s.value(o, restored) == REC_DROP)
+    s.check("set in traffic, kept by a write of 0, cleared by a write of 1",
+            lambda o: [s.value(o, read) & TRIGGER for read in (first_set, kept, cleared)]
+            == [TRIGGER, TRIGGER, 0])
+    s.check("kept while the enable is cleared", lambda o: s.value(o, held) & TRIGGER)
+    s.check("both bits 0 after each core reset",
+            lambda o: not any(s.value(o, read) & TRIGGER for reads in resets for read in reads))
+    s.check("both bits kept across each APB reset",
+            lambda o: all(s.value(o, read) & TRIGGER for read in inside + across))
+    return s
+
+
+# Core resets: cycles, first access in cycles after rst_n rises, and words
+# from the fall of rst_n to a trigger
+CORE_RESETS = ((8, 6, 2), (12, 10, 1), (100, 14, 0), (20, 18, 0))
+
+# Words from the APB reset's tag to a hit word whose trigger falls inside it
+APB_RESET_HIT = 45
+
+
 # ----------------------------------------------------------------------------
 # Main
 # ----------------------------------------------------------------------------
@@ -1973,6 +2192,7 @@ RUNS = {
     "mask_bounds":   run_mask_bounds,
     "record_burst":  run_record_burst,
     "registers":     run_registers,
+    "trigger_irq":   run_trigger_irq,
 }
 
 
