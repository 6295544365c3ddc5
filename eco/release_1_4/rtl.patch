diff -ru a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv	2026-12-21 00:07:45.700833113 +0000
+++ b/rtl/core_regs.sv	2026-12-21 00:07:54.425201489 +0000
@@ -61,6 +61,7 @@
   input  logic [1:0]  ev_bin_updates,
   input  logic        ev_hit_word,
   input  logic        ev_trigger,
+  input  logic        trg_out,
   input  logic        ev_rec_written,
   input  logic        ev_rec_dropped,
   input  logic [13:0] ev_tie_sum,
@@ -457,6 +458,10 @@
   logic [3:0] irq_enable;
   logic [3:0] irq_events;
   logic [3:0] irq_clear;
+  logic       trigger_status;
+  logic       trigger_enable;
+  logic       trigger_clear;
+  logic       trigger_load;
 
   assign irq_events = {ev_rec_dropped, ev_arm_done, ev_spec_done, ev_record_done};
   assign irq_clear  = (register_write & (offset == IRQ_STATUS)) ? request_wdata[3:0] : 4'h0;
@@ -469,13 +474,24 @@
       irq_level  <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_events;
-      irq_level  <= |(irq_status & irq_enable);
+      irq_level  <= |(irq_status & irq_enable) | (trigger_status & trigger_enable);
       if (register_write & (offset == IRQ_ENABLE)) begin
         irq_enable <= request_wdata[3:0];
       end
     end
   end
 
+  // Trigger bit, on spare flip-flops of the routed layout
+  assign trigger_clear = register_write & (offset == IRQ_STATUS) & request_wdata[4];
+  assign trigger_load  = rst | (register_write & (offset == IRQ_ENABLE));
+
+  // The spare flip-flops have no clock gate, so the enable is a multiplexer
+  // in front of the flip-flop, and the reset forces both next states to 0.
+  always_ff @(posedge clk) begin
+    trigger_status <= ~rst & (trg_out | (trigger_status & ~trigger_clear));
+    trigger_enable <= trigger_load ? (request_wdata[4] & ~rst) : trigger_enable;
+  end
+
   // --------------------------------------------------------------------------
   // Counters
   // --------------------------------------------------------------------------
@@ -549,8 +565,8 @@
       CTRL:          register_data = {26'd0, control};
       CMD:           register_data = '0;
       STATUS:        register_data = {23'd0, 1'b1, armed, arming, frame_front, frame_valid, finish_busy, rec_state};
-      IRQ_STATUS:    register_data = {28'd0, irq_status};
-      IRQ_ENABLE:    register_data = {28'd0, irq_enable};
+      IRQ_STATUS:    register_data = {27'd0, trigger_status, irq_status};
+      IRQ_ENABLE:    register_data = {27'd0, trigger_enable, irq_enable};
       THRESHOLD:     register_data = {7'd0, cfg_hyst, 6'd0, cfg_thr};
       NCO_FREQ:      register_data = {8'd0, cfg_nco_freq};
       LOOP_GAIN:     register_data = {19'd0, cfg_ki, 4'd0, cfg_kp};
diff -ru a/rtl/trigger_engine.sv b/rtl/trigger_engine.sv
--- a/rtl/trigger_engine.sv	2026-12-21 00:07:45.701302012 +0000
+++ b/rtl/trigger_engine.sv	2026-12-21 00:07:50.012129228 +0000
@@ -254,6 +254,7 @@
     .ev_bin_updates   (ev_bin_updates),
     .ev_hit_word      (ev_hit_word),
     .ev_trigger       (ev_trigger),
+    .trg_out          (trg_out),
     .ev_rec_written   (ev_rec_written),
     .ev_rec_dropped   (ev_rec_dropped),
     .ev_tie_sum       (ev_tie_sum),
