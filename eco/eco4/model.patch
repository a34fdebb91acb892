diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-22 07:08:00.209804319 +0000
+++ b/model/make_cases.py	2026-12-22 07:08:00.216675880 +0000
@@ -849,7 +849,7 @@
     # Reset in mid-waveform, start again at edge R1+2
     reset_at = 6 * 256 + 200
     b.ctl(reset_at, "smp_reset")
-    b.ctl(reset_at + 6, "expect_rec_valid", 0)
+    b.ctl(reset_at + 12, "expect_rec_valid", 0)
     b.at(reset_at + 30, "read", STATUS, ignore=STATUS_FIFO_RESET | STATUS_COMMIT_BUSY)
     b.at(reset_at + 72, "read", CNT_WAVES)
     b.at(reset_at + 114, "read", zone_address(1, 0, 0), latency=TIGHT)
@@ -1143,7 +1143,7 @@
             cycle = b.stream(cycle, pack(HIT_SAMPLES))
         reset_at = cycle + RULE_LATENCY + MARGIN + 4
         b.ctl(reset_at, "smp_pulse", width)
-        b.ctl(reset_at + 8, "expect_rec_valid", int(width == MISSED_PULSE))
+        b.ctl(reset_at + 12, "expect_rec_valid", int(width == MISSED_PULSE))
         release = reset_at + 6 if width != MISSED_PULSE else reset_at
         first = exact(b, reset_at + 2 * MARGIN, "read", CNT_EVENTS)
         cycle = b.stream(release + 1, pack(HIT_SAMPLES))
diff -ruN a/model/zone_model.py b/model/zone_model.py
--- a/model/zone_model.py	2026-12-22 07:08:00.212154688 +0000
+++ b/model/zone_model.py	2026-12-22 07:08:00.217213879 +0000
@@ -31,7 +31,9 @@
 # Margins around anything whose exact cycle the design may place freely
 MARGIN = 24
 BUSY_MARGIN = 2
-SMP_RELEASE_MARGIN = 8
+# Since ECO 4 the FIFO's write side leaves a clk_smp reset through the read side's synchronizer on
+# clk_disp and two of its own, up to 13 clk_smp edges after the release at a 100 MHz clk_disp
+SMP_RELEASE_MARGIN = 14
 
 # The bench asserts rst_disp_n a quarter period after a falling clk_smp edge, or up to three
 # sixteenths of a period later, so the write side's synchronizer always takes the low level at the
@@ -1097,14 +1099,15 @@
             self.pending_set = None
 
     def smp_fall(self, time, episode):
-        # zone_event stays low from the fall of the pin until the release, as every output of a domain
-        # in reset. Counts up to the stop stay readable, and every counter reads 0 from the first edge
-        # that sees the stop. Records after the fall are lost with the FIFO.
+        # Since ECO 4 zone_event's register takes no event from the first edge that sees the clk_smp
+        # stop, so an event up to the edge after which the stop falls reaches the port. Counts up to
+        # the stop stay readable, and every counter reads 0 from the first edge that sees the stop.
+        # Records after the fall are lost with the FIFO.
         self.settle(time)
         kept = []
         for when, _, kind, payload in self.future:
             if kind == "event" and when <= episode.stop:
-                kept.append((when, "count", ("events", 1)))
+                kept.append((when, kind, payload))
             elif kind == "count" and when <= episode.stop:
                 kept.append((when, kind, payload))
         self.future = []
