diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-21 00:33:50.945820990 +0000
+++ b/model/make_cases.py	2026-12-21 00:40:09.485355062 +0000
@@ -11,7 +11,7 @@
 from zone_model import (  # noqa: E402
     CNT_CLEAR, CNT_COLUMNS, CNT_CUTS, CNT_DROPPED, CNT_EVENTS, CNT_SAMPLES, CNT_WAVES,
     COLUMNS, CTRL, CTRL_ABORT, CTRL_COMMIT, CTRL_ENABLE, GAIN, HOLDOFF_A, HOLDOFF_B,
-    INFO, OFFSET, ONE, PHASE_END, ROWS, RULE, STATUS,
+    DISP_DELAY_LIMIT, FIFO_DEPTH, INFO, OFFSET, ONE, PHASE_END, ROWS, RULE, RULE_LATENCY, STATUS,
     STATUS_COMMIT_BUSY, STATUS_FIFO_RESET, STATUS_STOPPED, STEP_FRAC,
     STEP_INT, RELEASED_PERIOD_NS, Ctl, Model, ModelError, Op, Run, Scenario, Segment, Settings,
     cycles_for, period_fraction, zone_address,
@@ -936,7 +936,6 @@
     b.read(STATUS)
     # Let a record leave the queue in every cycle around the next reset, so that one is offered in
     # the first cycle after the write side enters reset. None of them may reach the record port.
-    # CNT_DROPPED goes unchecked here, since it may or may not count the records of the first cycles.
     b.ctl(0, "drain_off")
     cycle = 10
     for _ in range(16):
@@ -953,11 +952,55 @@
         cycle = b.stream(cycle, pack([120, 30, 30, 30]))
     b.ctl(cycle + 40, "drain_on")
     b.close(cycle + 200, "record offered as the write side enters reset")
-    b.read_counters(ignore=(CNT_DROPPED,))
+    b.read_counters()
     b.read(STATUS)
+    full_traffic_resets(b)
     return b.finish()
 
 
+BOTH_ZONES = [120, 2, 30, 30]
+# Record pattern: zones A and B twice, A alone, then none, 1.25 records a cycle
+FULL_TRAFFIC = (BOTH_ZONES, BOTH_ZONES, [120, 30, 30, 30], [30, 30, 30, 30])
+FULL_TRAFFIC_BLOCKS = 49
+DRAINED = 8
+
+
+def full_traffic_resets(b):
+    # Assert the reset at each cycle offset from the FIFO write that fills the FIFO, so that the
+    # writes of the last three edges before the write side enters reset run from three to none, and
+    # at each delay within the cycle. Each trial reads the first records written after the previous
+    # release, and CNT_DROPPED after its own reset.
+    b.ctl(0, "drain_off")
+    cycle = 10
+    for offset in range(-4, 10):
+        for delay in range(DISP_DELAY_LIMIT):
+            start = cycle
+            b.ctl(start + 40, "drain_count", DRAINED)
+            # The queue writes a record every cycle from the first record on, so this write fills the FIFO
+            filled = start + RULE_LATENCY + 1 + FIFO_DEPTH + DRAINED - 1
+            reset_at = filled + offset
+
+            # Send one record a cycle, two blocks to a waveform, then fill the queue with the
+            # pattern, whose phase moves with the offset
+            while cycle < filled - FULL_TRAFFIC_BLOCKS:
+                cycle = b.stream(cycle, pack(BOTH_ZONES * 2))
+            for block in range(reset_at + 2 - cycle):
+                cycle = b.stream(cycle, pack(FULL_TRAFFIC[block % len(FULL_TRAFFIC)]))
+
+            b.ctl(reset_at, "disp_reset", delay)
+            b.ctl(reset_at + 30, "disp_release")
+            b.at(reset_at + 50, "read", CNT_DROPPED)
+            cycle = reset_at + 100
+
+    # Read the records written after the last release
+    for block in range(6):
+        cycle = b.stream(cycle, pack(FULL_TRAFFIC[block % len(FULL_TRAFFIC)]))
+    b.ctl(cycle + 40, "drain_on")
+    b.close(cycle + 300, "resets under full record traffic")
+    b.read_counters()
+    b.read(STATUS)
+
+
 def random_bitmap(rng, density):
     bitmap = []
     for c in range(COLUMNS):
diff -ruN a/model/zone_model.py b/model/zone_model.py
--- a/model/zone_model.py	2026-12-21 00:33:50.945982937 +0000
+++ b/model/zone_model.py	2026-12-21 00:41:14.455371237 +0000
@@ -20,6 +20,7 @@
 EVENT_LATENCY = 14
 QUEUE_DEPTH = 4
 FIFO_DEPTH = 258
+WRITE_HISTORY = 3
 COMMIT_BUSY_CYCLES = 16
 DRAIN_CYCLES = 16
 
@@ -32,6 +33,15 @@
 BUSY_MARGIN = 2
 SMP_RELEASE_MARGIN = 8
 
+# The bench asserts rst_disp_n a quarter period after a falling clk_smp edge, or up to three
+# sixteenths of a period later, so the write side's synchronizer always takes the low level at the
+# next rising edge. Records that leave the queue in the two cycles after the control are written
+# into the FIFO that the reset empties, and those that leave later are dropped.
+DISP_ENTRY_CYCLES = 2
+DISP_DELAY_STEPS = 16
+DISP_DELAY_LIMIT = 4
+DISP_MIN_NS = 20
+
 # AXI requests take effect a few cycles after they are issued
 DEFAULT_LATENCY = 40
 NOMINAL_DELAY = 4
@@ -315,7 +325,10 @@
         self.accept_from = FAR_PAST
         self.disp_reset = False
         self.disp_reset_edges = []
-        self.drops_unsure = []
+        self.disp_entry = None
+        self.disp_delay = 0
+        self.emptied = 0
+        self.fifo_writes = deque(maxlen=WRITE_HISTORY)
         self.queue = deque()
         self.queue_uncertain = False
         self.unread = deque()
@@ -487,18 +500,18 @@
 
     # Record queue and FIFO
 
-    def write_side_reset(self, time):
-        # Returns None for a record that is lost whether or not it is counted
+    def write_side(self, time):
+        # "drop" in reset, "emptied" into a FIFO that the reset is emptying, else "write"
         if self.smp_reset:
-            return True
+            return "drop"
         if time <= self.smp_reset_end + SMP_RELEASE_MARGIN:
             raise ModelError(f"record leaves the queue at {time - self.base}, too close to a clk_smp reset")
         for assert_time, release_time in self.disp_reset_edges:
-            if assert_time <= time <= assert_time + MARGIN:
-                return None
             if release_time is not None and release_time <= time <= release_time + MARGIN:
                 raise ModelError(f"record leaves the queue at {time}, too close to a clk_disp release")
-        return self.disp_reset
+        if not self.disp_reset:
+            return "write"
+        return "drop" if time >= self.disp_entry else "emptied"
 
     def fifo_full(self, time):
         # None when the answer depends on how fast the display reads
@@ -518,25 +531,31 @@
         self.records.append(word)
 
     def fifo_write(self, time, word):
+        self.fifo_writes.append(time)
         if self.drain == "on":
             self.deliver(time, word)
         else:
             self.unread.append((time, word))
 
     def queue_cycle(self, time):
+        # Count the last three FIFO writes, which the display reset empties, as the write side enters reset
+        if self.disp_reset and not self.smp_reset and time == self.disp_entry:
+            lost = sum(1 for write in self.fifo_writes if write >= time - WRITE_HISTORY)
+            if lost:
+                self.count(time, "dropped", lost)
+            self.emptied = 0
+
         # Write the oldest record first, then queue the records due this cycle
         if self.queue:
-            in_reset = self.write_side_reset(time)
-            if in_reset is None:
-                # The queue learns of a clk_disp reset through a synchronizer, so a record that leaves
-                # it just after the reset is asserted goes into the emptied FIFO or is dropped. It
-                # never reaches the record port, and CNT_DROPPED may or may not count it.
-                self.queue.popleft()
-                if not self.drops_unsure or self.drops_unsure[-1][1] is not None:
-                    self.drops_unsure.append([time, None])
-            elif in_reset:
+            side = self.write_side(time)
+            if side == "drop":
                 self.queue.popleft()
                 self.count(time, "dropped")
+            elif side == "emptied":
+                if self.emptied < FIFO_DEPTH:
+                    self.queue.popleft()
+                    self.emptied += 1
+                    self.fifo_writes.append(time)
             else:
                 full = self.fifo_full(time)
                 self.queue_uncertain = full is None
@@ -552,18 +571,14 @@
         self.due = []
 
     def fifo_clear(self, time):
+        # Returns the number of records that the FIFO held
         while self.in_read and self.in_read[0] < time:
             self.in_read.popleft()
         if self.in_read:
             raise ModelError(f"FIFO reset at {time} while records may still be unread")
+        held = len(self.unread)
         self.unread.clear()
-
-    def drops_unsure_at(self, time):
-        return any(start <= time and (end is None or time < end) for start, end in self.drops_unsure)
-
-    def settle_drops(self, time):
-        if self.drops_unsure and self.drops_unsure[-1][1] is None:
-            self.drops_unsure[-1][1] = time
+        return held
 
     def set_drain(self, time, kind, amount=0):
         if kind == "off":
@@ -655,7 +670,6 @@
             for name in self.counters:
                 self.counters[name] = 0
                 self.logs[name].set(time, 0)
-            self.settle_drops(time)
             return OKAY
         return OKAY
 
@@ -736,7 +750,6 @@
                 else:
                     if self.counters_dirty:
                         raise ModelError("counter read in setup right after an abort without a poll")
-                    self.check_drops(reg, time, op)
                     op.rdata = self.counters[COUNTERS[reg]]
                 op.rmask = 0xFFFFFFFF & ~op.ignore
             else:
@@ -747,10 +760,6 @@
         op.rdata, op.rmask = self.read_register(reg)
         op.rmask &= ~op.ignore
 
-    def check_drops(self, reg, time, op):
-        if reg == CNT_DROPPED and op.ignore != 0xFFFFFFFF and self.drops_unsure_at(time):
-            raise ModelError(f"CNT_DROPPED read at {time} after a record that it may not count ({op.note})")
-
     def where(self, time):
         index, rel = self.segment_of(time)
         return f"segment {index} cycle {rel}"
@@ -779,7 +788,6 @@
                     log = self.logs[COUNTERS[reg]]
                     if not log.stable(low - MARGIN, high + MARGIN):
                         raise ModelError(f"counter {reg:#x} read at {self.where(low)} races a count ({op.note})")
-                    self.check_drops(reg, low, op)
                     op.rdata = log.value_at(low)
                 op.rmask = 0xFFFFFFFF & ~op.ignore
             elif kind == "clear":
@@ -888,6 +896,8 @@
             self.due = []
             self.queue.clear()
             self.fifo_clear(time)
+            self.fifo_writes.clear()
+            self.emptied = 0
             self.smp_reset = True
             self.wave = None
             self.wave_count = 0
@@ -898,7 +908,6 @@
             for name in self.counters:
                 self.counters[name] = 0
                 self.logs[name].set(time, 0)
-            self.settle_drops(time)
         elif kind == "smp_release":
             self.smp_reset = False
             self.smp_reset_end = time + 2
@@ -913,12 +922,22 @@
         elif kind == "cfg_release":
             pass
         elif kind == "disp_reset":
-            self.fifo_clear(time)
+            if self.disp_reset:
+                raise ModelError(f"clk_disp reset at {self.where(time)} while it is held")
+            if not 0 <= ctl.arg < DISP_DELAY_LIMIT:
+                raise ModelError(f"clk_disp reset at {self.where(time)} delayed to the next rising clk_smp edge")
+            self.emptied = self.fifo_clear(time)
             self.disp_reset = True
+            self.disp_entry = time + DISP_ENTRY_CYCLES
+            self.disp_delay = ctl.arg
             self.disp_reset_edges.append((time, None))
         elif kind == "disp_release":
-            self.disp_reset = False
             assert_time, _ = self.disp_reset_edges[-1]
+            # rst_disp_n must stay low for two clk_disp cycles
+            pulse_ns = (time - assert_time - Fraction(self.disp_delay, DISP_DELAY_STEPS)) * self.period_ns
+            if pulse_ns < DISP_MIN_NS:
+                raise ModelError(f"clk_disp reset at {self.where(assert_time)} held for {float(pulse_ns)} ns only")
+            self.disp_reset = False
             self.disp_reset_edges[-1] = (assert_time, time)
         elif kind == "drain_on":
             self.set_drain(time, "on")
