diff --git a/model/selftest.py b/model/selftest.py
index 1ab63f6..f65a009 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -18,6 +18,8 @@ from .trigger_engine_model import TriggerEngineModel
 CTRL          = 0x004
 CMD           = 0x008
 STATUS        = 0x00C
+IRQ_STATUS    = 0x010
+IRQ_ENABLE    = 0x014
 THRESHOLD     = 0x018
 NCO_FREQ      = 0x01C
 LOOP_GAIN     = 0x020
@@ -53,6 +55,10 @@ SPEC_EN  = 8
 REC_EN   = 16
 SYNC_NCO = 32
 
+# IRQ bits
+ARM_DONE = 4
+TRIGGER  = 16
+
 DONE       = 4
 EDGE_RISE  = 0.3
 HYSTERESIS = 40
@@ -751,6 +757,108 @@ def test_r13_reset_timing():
     assert outputs[9]["trg_rec_data"] & 0xFFFFFFFF == 12
 
 
+# ----------------------------------------------------------------------------
+# Trigger interrupt of release 1.4
+# ----------------------------------------------------------------------------
+
+# A hit word's trigger leaves at the tenth edge after the word's own edge
+TRIGGER_EDGE = 10
+
+
+def hit_word(harness):
+    """One hit word and idle words up to the edge before its trigger."""
+    harness.step([5] * 8)
+    harness.idle_cycles(TRIGGER_EDGE - 1)
+
+
+def trigger_bit(harness):
+    return harness.read(IRQ_STATUS) & TRIGGER
+
+
+def test_trigger_interrupt():
+    harness = Harness()
+    model = harness.model
+    hit_setup(harness, record=False)
+    harness.step(valid=0, sync=1)
+    assert trigger_bit(harness) == 0 and harness.read(IRQ_ENABLE) == 0
+
+    # Release detection: bit 4 of IRQ_ENABLE reads back, then the old value again
+    harness.write(IRQ_ENABLE, ARM_DONE)
+    harness.write(IRQ_ENABLE, ARM_DONE | TRIGGER)
+    assert harness.read(IRQ_ENABLE) == ARM_DONE | TRIGGER
+    harness.write(IRQ_ENABLE, ARM_DONE)
+    assert harness.read(IRQ_ENABLE) == ARM_DONE
+    harness.write(IRQ_ENABLE, TRIGGER)
+
+    # Trigger at edge n: TRIGGERS reads it at n + 1, TRIGGER only at n + 2
+    triggers = harness.read(TRIGGERS)
+    hit_word(harness)
+    assert harness.step(valid=0)["trg_out"] == 1
+    assert trigger_bit(harness) == 0 and harness.read(TRIGGERS) == triggers + 1
+    assert model.state()["irq"] == 0
+    harness.step(valid=0)
+    assert trigger_bit(harness) == TRIGGER and model.state()["irq"] == 1
+
+    # A write of 0 leaves the bit, a write of 1 clears it
+    harness.write(IRQ_STATUS, 0xF)
+    harness.step(valid=0)
+    assert trigger_bit(harness) == TRIGGER
+    harness.write(IRQ_STATUS, TRIGGER)
+    harness.step(valid=0)
+    assert trigger_bit(harness) == 0 and model.state()["irq"] == 0
+
+    # Clear executing at edge n + 1: the trigger wins
+    hit_word(harness)
+    assert harness.step(valid=0)["trg_out"] == 1
+    harness.write(IRQ_STATUS, TRIGGER)
+    harness.step(valid=0)
+    assert trigger_bit(harness) == TRIGGER
+
+    # Clear executing at edge n + 2 clears it
+    hit_word(harness)
+    assert harness.step(valid=0)["trg_out"] == 1
+    harness.step(valid=0)
+    harness.write(IRQ_STATUS, TRIGGER)
+    harness.step(valid=0)
+    assert trigger_bit(harness) == 0
+
+    # Clear executing at edge n: 0 after edge n, set again at edge n + 1
+    hit_word(harness)
+    harness.write(IRQ_STATUS, TRIGGER)
+    assert harness.step(valid=0)["trg_out"] == 1
+    assert trigger_bit(harness) == 0
+    harness.step(valid=0)
+    assert trigger_bit(harness) == TRIGGER
+
+    # Enable cleared while the bit is set: the level falls, the bit stays
+    harness.write(IRQ_ENABLE, 0)
+    harness.step(valid=0)
+    assert model.state()["irq"] == 0 and trigger_bit(harness) == TRIGGER
+    harness.write(IRQ_ENABLE, TRIGGER)
+    harness.step(valid=0)
+    assert model.state()["irq"] == 1
+
+    # Core reset clears both bits
+    for _ in range(4):
+        model.cycle(0, [0] * 8, 0, 0, 1)
+    for _ in range(4):
+        model.cycle(1, [0] * 8, 0, 0, 1)
+    assert harness.read(IRQ_STATUS) == 0 and harness.read(IRQ_ENABLE) == 0
+    assert model.state()["irq"] == 0
+
+    # A trigger one edge before the reset acts is cleared by it
+    hit_setup(harness, record=False)
+    harness.write(IRQ_ENABLE, TRIGGER)
+    harness.step(valid=0, sync=1)
+    harness.step([5] * 8)
+    outputs = [harness.step(valid=0) for _ in range(TRIGGER_EDGE - 3)]
+    outputs += [model.cycle(0, [0] * 8, 0, 0, 1) for _ in range(6)]
+    assert [result["trg_out"] for result in outputs] == [0] * (TRIGGER_EDGE - 1) + [1] + [0] * 3
+    for _ in range(4):
+        model.cycle(1, [0] * 8, 0, 0, 1)
+    assert harness.read(IRQ_STATUS) == 0 and harness.read(IRQ_ENABLE) == 0
+
+
 # ----------------------------------------------------------------------------
 # Runner
 # ----------------------------------------------------------------------------
@@ -778,6 +886,7 @@ TESTS = [
     test_holdoff,
     test_hit_counters,
     test_r13_reset_timing,
+    test_trigger_interrupt,
 ]
 
 
diff --git a/model/trigger_engine_model.py b/model/trigger_engine_model.py
index 1022e0f..e5e2381 100644
--- a/model/trigger_engine_model.py
+++ b/model/trigger_engine_model.py
@@ -35,7 +35,7 @@ HITS_LOWER  = 0x0A4
 # offset: (reset value, writable bits)
 SETTINGS = {
     CTRL:       (0x00000020, 0x0000003F),
-    IRQ_ENABLE: (0x00000000, 0x0000000F),
+    IRQ_ENABLE: (0x00000000, 0x0000001F),
     THRESHOLD:  (0x00000000, 0x01FF03FF),
     NCO_FREQ:   (0x003C3C3C, 0x00FFFFFF),
     LOOP_GAIN:  (0x00000D05, 0x00001F0F),
@@ -56,6 +56,7 @@ RECORD_DONE    = 1
 SPEC_DONE      = 2
 ARM_DONE       = 4
 REC_DROP       = 8
+TRIGGER        = 16
 
 # Memory regions
 VERTEX_BASE    = 0x0400
@@ -178,6 +179,7 @@ class TriggerEngineModel:
         self.current = None
         self.timestamp = 0
         self.last_word = None
+        self.trigger_seen = 0
 
     # ------------------------------------------------------------------------
     # Clock edge
@@ -199,6 +201,11 @@ class TriggerEngineModel:
             return {"trg_out": 0, "trg_rec_valid": 0, "trg_rec_data": 0}
         self.in_reset = False
 
+        # TRIGGER is set at the edge after trg_out rises, after any clear
+        # executed at that edge, so the trigger wins
+        if self.trigger_seen:
+            self.counters.interrupts |= TRIGGER
+
         # Each word keeps the settings of its capture edge, so a write applies
         # to words captured from the edge that executes it.
         settings = self.settings
@@ -265,6 +272,7 @@ class TriggerEngineModel:
                 counters.spectrum_done = False
                 counters.interrupts |= SPEC_DONE
 
+        self.trigger_seen = trigger
         return {"trg_out": trigger,
                 "trg_rec_valid": trigger_unit.output_valid,
                 "trg_rec_data": trigger_unit.output_data if trigger_unit.output_valid else 0}
