diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 14:20:00.635184922 +0000
+++ b/model/gen_cases.py	2026-12-25 14:28:53.227649088 +0000
@@ -637,6 +637,7 @@
 
 @case("Core settings at their defaults, pilot values only")
 def case_defaults_core(c):
+    c.read("ID")
     c.pilot_values(cinit_set(18, n_id=(1007, 12)), first_crb=51)
     c.apply()
     amplitudes = {0: 3800, 3: 3200, 5: 2700, 6: 2300}
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 14:20:00.635286252 +0000
+++ b/model/test_model.py	2026-12-25 14:28:53.226694007 +0000
@@ -142,8 +142,65 @@
     assert report.beats() == [(1, 0, 2 << 16), (0, 1, 0)]
 
 
+def test_identifier():
+    assert zm.Zaniah().read(zm.ADDRESS["ID"]) == 0x5A530101
+
+
+def send_bundle(block, tuser):
+    report = None
+    for beat in range(zm.ELEMENTS):
+        report = block.beat(tuser if beat == 0 else 0, int(beat == zm.ELEMENTS - 1), 0)
+    return report
+
+
+def test_drop_count_saturates():
+    block = zm.Zaniah()
+    drop_count = zm.ADDRESS["DROP_COUNT"]
+    irq_status = zm.ADDRESS["IRQ_STATUS"]
+    block.beat(3, 1, 0)
+    while block.drop_count < 0xFFFE:
+        block.beat(1, 1, 0)
+    assert block.read(drop_count) == 0xFFFE
+
+    # The drop that reaches the top, single drops above it and an
+    # interrupting start with tlast, which drops two bundles
+    for beats, count in (([(1, 1)], 0xFFFF), ([(1, 1)], 0xFFFF), ([(1, 0), (1, 1)], 0xFFFF)):
+        block.write(irq_status, 0x3)
+        assert block.irq_status == 0
+        for tuser, tlast in beats:
+            block.beat(tuser, tlast, 0)
+        assert block.read(drop_count) == count
+        assert block.irq_status == zm.BUNDLE_DROPPED
+
+    # A report leaves the count at its top
+    block.write(irq_status, 0x3)
+    assert send_bundle(block, 1) is not None
+    assert block.read(zm.ADDRESS["REPORT_COUNT"]) == 1
+    assert block.read(drop_count) == 0xFFFF
+    assert block.irq_status == zm.REPORT_DONE
+
+    # lite_rst_n keeps the count, rst_n clears it, and neither raises an event
+    block.lite_reset()
+    assert block.read(drop_count) == 0xFFFF and block.irq_status == 0
+    block.core_reset()
+    assert block.read(drop_count) == 0 and block.irq_status == 0
+    block.beat(3, 1, 0)
+    assert block.read(drop_count) == 1 and block.irq_status == zm.BUNDLE_DROPPED
+
+
+def test_report_count_wraps():
+    block = zm.Zaniah()
+    send_bundle(block, 3)
+    block.report_count = 0xFFFF
+    block.write(zm.ADDRESS["IRQ_STATUS"], 0x3)
+    assert send_bundle(block, 1) is not None
+    assert block.read(zm.ADDRESS["REPORT_COUNT"]) == 0
+    assert block.irq_status == zm.REPORT_DONE
+
+
 TESTS = [test_gold_cinit_0, test_gold_cinit_2, test_gold_naive, test_prb_offset,
-         test_single_port_flat, test_cover_wf_partner, test_stream_framing]
+         test_single_port_flat, test_cover_wf_partner, test_stream_framing, test_identifier,
+         test_drop_count_saturates, test_report_count_wraps]
 
 
 def run(tests, quiet=False):
diff -ru a/model/zaniah_model.py b/model/zaniah_model.py
--- a/model/zaniah_model.py	2026-12-25 14:20:00.635334763 +0000
+++ b/model/zaniah_model.py	2026-12-25 14:28:53.225775314 +0000
@@ -392,7 +392,10 @@
 # Registers
 # =============================================================================
 
-ID_VALUE = 0x5A530100
+ID_VALUE = 0x5A530101
+DROP_LIMIT = 0xFFFF
+REPORT_DONE = 0x1
+BUNDLE_DROPPED = 0x2
 
 # offset: name, writable bits, reset value
 STAGED = {
@@ -434,7 +437,7 @@
 # =============================================================================
 
 class Zaniah:
-    """Stream-level model: register sets, ingress framing, core and counters."""
+    """Stream-level model: register sets, ingress framing, core, counters and events."""
 
     def __init__(self):
         self.staged = {}
@@ -447,6 +450,7 @@
         self.staged = {offset: reset for offset, (_, _, reset) in STAGED.items()}
         self.applied = dict(self.staged)
         self.irq_enable = 0
+        self.irq_status = 0
 
     def core_reset(self):
         self.waiting_for_occasion = True
@@ -472,6 +476,8 @@
             self.staged[offset] = value & STAGED[offset][1]
         elif offset == ADDRESS["IRQ_ENABLE"]:
             self.irq_enable = value & 0x3
+        elif offset == ADDRESS["IRQ_STATUS"]:
+            self.irq_status &= ~value & 0x3
 
     def read(self, offset):
         if offset in STAGED:
@@ -485,7 +491,7 @@
         if offset == ADDRESS["REPORT_COUNT"]:
             return self.report_count & 0xFFFF
         if offset == ADDRESS["DROP_COUNT"]:
-            return self.drop_count & 0xFFFF
+            return self.drop_count
         if offset == ADDRESS["CANCEL_LATENCY"]:
             return self.cancel_latency
         if offset == ADDRESS["DECISION_LATENCY"]:
@@ -545,10 +551,12 @@
         self.in_bundle = False
         return self.complete()
 
+    # DROP_COUNT stops at its top value, and every drop still raises its event
     def drop(self):
         self.in_bundle = False
         self.bundle = None
-        self.drop_count += 1
+        self.drop_count = min(self.drop_count + 1, DROP_LIMIT)
+        self.irq_status |= BUNDLE_DROPPED
 
     def complete(self):
         pilots = bundle_pilots(self.occasion["cinit"], self.occasion["first_crb"],
@@ -557,6 +565,7 @@
                                 self.bundle_index, self.bundle_first)
         self.bundle = None
         self.report_count += 1
+        self.irq_status |= REPORT_DONE
         self.cancel_latency = CANCEL_LATENCY_CYCLES if report.detected else 0
         self.decision_latency = DECISION_LATENCY_CYCLES
         self.reports.append(report)
