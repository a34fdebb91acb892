diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-21 05:59:29.615750828 +0000
+++ b/model/make_cases.py	2026-12-21 06:37:19.040138084 +0000
@@ -11,7 +11,8 @@
 from zone_model import (  # noqa: E402
     CNT_CLEAR, CNT_COLUMNS, CNT_CUTS, CNT_DROPPED, CNT_EVENTS, CNT_SAMPLES, CNT_WAVES,
     COLUMNS, CTRL, CTRL_ABORT, CTRL_COMMIT, CTRL_ENABLE, GAIN, HOLDOFF_A, HOLDOFF_B,
-    DISP_DELAY_LIMIT, FIFO_DEPTH, INFO, OFFSET, ONE, PHASE_END, ROWS, RULE, RULE_LATENCY, STATUS,
+    DISP_DELAY_LIMIT, FIFO_DEPTH, INFO, MARGIN, OFFSET, ONE, PHASE_END, RESET_DELAY_LIMIT, RESET_STEPS,
+    ROWS, RULE, RULE_LATENCY, STATUS,
     STATUS_COMMIT_BUSY, STATUS_FIFO_RESET, STATUS_STOPPED, STEP_FRAC,
     STEP_INT, RELEASED_PERIOD_NS, Ctl, Model, ModelError, Op, Run, Scenario, Segment, Settings,
     cycles_for, period_fraction, zone_address,
@@ -27,7 +28,7 @@
 CTL_KIND = {
     "seg": 1, "smp_reset": 2, "smp_release": 3, "cfg_reset": 4, "cfg_release": 5,
     "disp_reset": 6, "disp_release": 7, "drain_on": 8, "drain_off": 9, "drain_count": 10,
-    "expect_rec_valid": 11, "end": 15,
+    "expect_rec_valid": 11, "smp_pulse": 12, "cfg_pulse": 13, "end": 15,
 }
 FIGURES = {"samples_per_cycle": 1, "columns_per_cycle": 2}
 ALL_ROWS = (1 << ROWS) - 1
@@ -198,7 +199,7 @@
 
 def op_word(op, length=0, index=0):
     kind = KIND[op.kind]
-    w0 = (kind | (int(op.aborted) << 8) | (int(op.first_edge) << 9) | (op.figure << 16)
+    w0 = (kind | (int(op.aborted) << 8) | (int(op.first_edge) << 9) | (int(op.hold) << 10) | (op.figure << 16)
           | (op.aw_delay << 24) | (op.w_delay << 28))
     w1 = ASAP if op.cycle is None else op.cycle
     w2 = (op.addr & 0xFFFF) | ((op.read_addr & 0xFFFF) << 16)
@@ -874,6 +875,7 @@
     # Stay past zone A's holdoff of 2,000 cycles
     b.close(cycle + 2100, "clk_smp reset after an abort")
     b.read_counters()
+    smp_reset_entry(b)
     return b.finish()
 
 
@@ -909,6 +911,7 @@
     cycle = b.stream(0, pattern_wave(25, level=40, top=90))
     b.close(cycle + 120, "enabled again after clk_cfg reset, old bank")
     b.read_counters()
+    cfg_reset_entry(b)
     return b.finish()
 
 
@@ -1001,6 +1004,215 @@
     b.read(STATUS)
 
 
+# Resets in every phase of their entry (functional ECO 2). Ops that the model times edge by edge
+# present their address at the first clk_cfg edge from their cycle and end within EXACT_LATENCY.
+EXACT_LATENCY = 16
+SMP_HOLD = 8
+CFG_HOLD = 14
+SMP_LANE = 2
+CFG_LANE = 1
+HIT_SAMPLES = [120, 30, 30, 30]
+MISSED_PULSE = 2
+SHORT_PULSE = 8
+SMP_ACCESSES = tuple(("write", delay) for delay in range(RESET_DELAY_LIMIT)) + (("read", 0),)
+CFG_ACCESSES = (("write", 0), ("write", RESET_DELAY_LIMIT - 1), ("read", 1))
+
+
+def exact(b, cycle, kind, addr, data=0, **extra):
+    b.at(cycle, kind, addr, data, first_edge=True, latency=EXACT_LATENCY, **extra)
+    return cycle + cycle % 2
+
+
+def lane_pattern(zone, group):
+    return 0x3C5A0F00 | (zone << 4) | group
+
+
+def fill_lane(b, lane, words=COLUMNS // 4):
+    # Give the first words of one lane a value of their own zone and group
+    for zone in (0, 1):
+        for group in range(4):
+            b.segment.setup.append(Op("fill", addr=zone_address(lane, zone, group), data=lane_pattern(zone, group),
+                                      count=words, stride=4 * 32))
+
+
+def read_lane(b, lane, words=COLUMNS // 4):
+    # Read back every row of the lane's first words, both zones
+    b.stop()
+    for column in range(lane, lane + 4 * words, 4):
+        for zone in (0, 1):
+            for group in range(4):
+                b.read(zone_address(column, zone, group))
+
+
+def trial_word(lane, trial):
+    # Address, data and strobes of one trial's zone write, each on a column of its own
+    column = lane + 4 * (1 + trial)
+    address = zone_address(column, trial % 2, (trial // 2) % 4)
+    return address, 0xA5C30000 | (trial << 4) | 0x9, (0xF, 0x3, 0xC, 0x9)[trial % 4]
+
+
+def smp_reset_entry(b):
+    settings = Settings(rule=0x2)
+    b.stop()
+    fill_lane(b, SMP_LANE)
+
+    # Zone writes, and reads: the reset from two cycles before the edge that takes the access until
+    # the access ends OKAY, at each delay within the cycle
+    cycle = 20
+    trial = 0
+    for offset in range(-2, 10):
+        for kind, delay in SMP_ACCESSES:
+            address, data, strobes = trial_word(SMP_LANE, trial)
+            first = exact(b, cycle, kind, address, data, strb=strobes)
+            reset_at = first + offset
+            b.ctl(reset_at, "smp_reset", delay)
+            b.ctl(reset_at + SMP_HOLD, "smp_release")
+            cycle = reset_at + SMP_HOLD + 2 + MARGIN + 1
+            trial += 1
+    b.close(cycle + 40, "zone accesses at clk_smp resets")
+
+    # Commits: each one commits zone A's must-not rule over a set that leaves it off. A waveform
+    # that hits zone A starts at edge R1+2 and raises zone_event if the commit was kept, and
+    # runs on through the next trial.
+    b.configure(Settings(), enable=True)
+    b.ctl(0, "drain_off")
+    cycle = 10
+    for offset in range(-2, 6):
+        for delay in range(RESET_DELAY_LIMIT):
+            exact(b, cycle, "write", RULE, 0)
+            exact(b, cycle + 18, "write", CTRL, CTRL_ENABLE | CTRL_COMMIT)
+            exact(b, cycle + 36, "write", RULE, settings.rule)
+            first = exact(b, cycle + 54, "write", CTRL, CTRL_ENABLE | CTRL_COMMIT)
+            reset_at = first + offset
+            b.ctl(reset_at, "smp_reset", delay)
+            b.ctl(reset_at + SMP_HOLD, "smp_release")
+            cycle = b.stream(reset_at + SMP_HOLD + 3, pack(HIT_SAMPLES))
+            cycle = b.stream(cycle, pack([30] * 4 * 60), start=False)
+            cycle = max(cycle - 30, reset_at + SMP_HOLD + 3 + RULE_LATENCY + 4)
+    b.close(cycle + 80, "commits at clk_smp resets, in mid-traffic")
+    b.stop()
+
+    # Counter reads: a waveform cut by the next start, then that start's waveform running through a
+    # read of CNT_CUTS in each cycle around the stop
+    b.configure(Settings(), enable=True)
+    cycle = 10
+    for offset in range(-4, 4):
+        for delay in range(RESET_DELAY_LIMIT):
+            cycle = b.stream(cycle, pack(HIT_SAMPLES))
+            cycle = b.stream(cycle, pack([30] * 4 * 60))
+            first = exact(b, cycle - 60 + RULE_LATENCY + MARGIN + 2, "read", CNT_CUTS)
+            reset_at = first + offset
+            b.ctl(reset_at, "smp_reset", delay)
+            b.ctl(reset_at + SMP_HOLD, "smp_release")
+            cycle = reset_at + SMP_HOLD + 3 + MARGIN
+    # Then each counter read during a stop
+    for addr in (CNT_SAMPLES, CNT_COLUMNS, CNT_WAVES, CNT_CUTS, CNT_EVENTS, CNT_DROPPED):
+        cycle = b.stream(cycle, pack([30] * 4 * 40))
+        reset_at = cycle - 20
+        b.ctl(reset_at, "smp_reset")
+        b.ctl(reset_at + SMP_HOLD, "smp_release")
+        exact(b, reset_at + 2, "read", addr)
+        cycle = reset_at + SMP_HOLD + 3 + MARGIN
+    b.close(cycle + 40, "counter reads around the clk_smp stop, in mid-traffic")
+
+    # zone_event in every cycle: a reset held, a pulse that no edge takes, and a pulse that one edge
+    # takes, after which zone_event stays low until the release
+    b.configure(settings, enable=True)
+    cycle = 10
+    for kind, arg in (("smp_reset", 1), ("smp_pulse", MISSED_PULSE), ("smp_pulse", SHORT_PULSE)):
+        reset_at = cycle + 40
+        while cycle < reset_at + 20:
+            cycle = b.stream(cycle, pack(HIT_SAMPLES))
+        b.ctl(reset_at, kind, arg)
+        if kind == "smp_reset":
+            b.ctl(reset_at + SMP_HOLD, "smp_release")
+        cycle += 30
+    b.close(cycle + 40, "zone_event at clk_smp resets and pulses")
+
+    # Pulses with records waiting and counts held: one that no edge takes changes nothing, and one
+    # of half a period and one of a whole period each clear the counters and empty the FIFO. A
+    # waveform then starts at the first edge after the release.
+    cycle = 10
+    for width in (MISSED_PULSE, SHORT_PULSE, RESET_STEPS):
+        for _ in range(3):
+            cycle = b.stream(cycle, pack(HIT_SAMPLES))
+        reset_at = cycle + RULE_LATENCY + MARGIN + 4
+        b.ctl(reset_at, "smp_pulse", width)
+        b.ctl(reset_at + 8, "expect_rec_valid", int(width == MISSED_PULSE))
+        release = reset_at + 6 if width != MISSED_PULSE else reset_at
+        first = exact(b, reset_at + 2 * MARGIN, "read", CNT_EVENTS)
+        cycle = b.stream(release + 1, pack(HIT_SAMPLES))
+        cycle = max(cycle, first + EXACT_LATENCY) + MARGIN
+    b.ctl(cycle, "drain_on")
+    b.close(cycle + 200, "clk_smp reset pulses")
+    read_lane(b, SMP_LANE)
+
+
+def cfg_reset_entry(b):
+    # The lane's word 0, which its registers hold after a clk_smp reset, and the words of the trials
+    words = 1 + 14 * len(CFG_ACCESSES)
+    b.stop()
+    fill_lane(b, CFG_LANE, words)
+
+    # Zone writes, and reads, from one cycle before the edge that takes the access to past its
+    # response. Each trial's access is taken at edge R1+2 of the reset before.
+    cycle = 20
+    trial = 0
+    for offset in range(-1, 13):
+        for kind, delay in CFG_ACCESSES:
+            address, data, strobes = trial_word(CFG_LANE, trial)
+            first = exact(b, cycle, kind, address, data, strb=strobes)
+            reset_at = first + offset
+            b.ctl(reset_at, "cfg_reset", delay)
+            b.ctl(reset_at + CFG_HOLD, "cfg_release")
+            r1 = reset_at + CFG_HOLD + 1
+            cycle = r1 + r1 % 2 + 4
+            trial += 1
+    b.close(cycle + 40, "zone accesses at clk_cfg resets")
+
+    # Commits: zone A's must-not rule committed in each phase of a clk_cfg reset. ENABLE falls with
+    # the reset, so it is set again at edge R1+2, and the next waveform starts on the bank that
+    # holds the commit or on the old one. The reset set is then committed and taken again.
+    b.configure(Settings(), enable=True)
+    b.write(RULE, 0x2)
+    cycle = 10
+    for offset in range(-1, 7):
+        for delay in (0, RESET_DELAY_LIMIT - 1):
+            first = exact(b, cycle, "write", CTRL, CTRL_ENABLE | CTRL_COMMIT)
+            reset_at = first + offset
+            b.ctl(reset_at, "cfg_reset", delay)
+            b.ctl(reset_at + CFG_HOLD, "cfg_release")
+            r1 = reset_at + CFG_HOLD + 1
+            first = exact(b, r1 + r1 % 2 + 4, "write", CTRL, CTRL_ENABLE)
+            cycle = b.stream(first + 24, pack(HIT_SAMPLES))
+            exact(b, cycle + 30, "write", CTRL, CTRL_ENABLE | CTRL_COMMIT)
+            cycle = b.stream(cycle + 60, pack(HIT_SAMPLES))
+            exact(b, cycle + 30, "write", RULE, 0x2)
+            cycle += 60
+    b.close(cycle + 60, "commits at clk_cfg resets")
+    b.stop()
+
+    # Responses held while rst_cfg_n falls, then pulses: one that no clk_cfg edge takes changes
+    # nothing, and those that one takes reset the settings. Each is followed by a read at the first
+    # edge after the release. A control at an odd cycle is followed by a clk_cfg edge.
+    cycle = 10
+    for kind, addr in (("read", GAIN), ("write", OFFSET)):
+        first = exact(b, cycle, kind, addr, 0x0021, hold=True)
+        b.ctl(first + 6, "cfg_reset", 2)
+        b.ctl(first + 6 + CFG_HOLD, "cfg_release")
+        cycle = first + 6 + CFG_HOLD + 20
+    for width, phase in ((RESET_STEPS, 0), (RESET_STEPS, 1), (2 * RESET_STEPS, 0)):
+        exact(b, cycle, "write", GAIN, 0x2345)
+        reset_at = cycle + 30
+        reset_at += (reset_at - phase) % 2
+        b.ctl(reset_at, "cfg_pulse", width)
+        exact(b, reset_at + 14, "read", GAIN)
+        exact(b, reset_at + 34, "read", CTRL)
+        cycle = reset_at + 60
+    b.close(cycle + 40, "clk_cfg reset pulses, and responses cut")
+    read_lane(b, CFG_LANE, words)
+
+
 def random_bitmap(rng, density):
     bitmap = []
     for c in range(COLUMNS):
diff -ruN a/model/zone_model.py b/model/zone_model.py
--- a/model/zone_model.py	2026-12-21 05:59:29.615398100 +0000
+++ b/model/zone_model.py	2026-12-21 06:52:20.716643920 +0000
@@ -42,6 +42,20 @@
 DISP_DELAY_LIMIT = 4
 DISP_MIN_NS = 20
 
+# Since functional ECO 2 the clk_smp and clk_cfg resets enter in two steps. Each domain's sequencer
+# samples its pin at every edge of its own clock, and its stop and clear follow as in
+# reset_sequencer below. The bench drives a reset pin at the control point, 12/16 of a clk_smp
+# period after a rising edge, or up to 3/16 later, so that the pin always falls before the next
+# rising edge. A pulse starts at the control point and lasts a count of 16ths of a period.
+CONTROL_STEP = 12
+RESET_STEPS = 16
+RESET_DELAY_LIMIT = 4
+PULSE_LIMIT = 64
+
+# A zone access ends 8 cycles after its request, a commit 2 cycles after its request
+ZONE_DONE_CYCLES = 8
+COMMIT_DONE_CYCLES = 2
+
 # AXI requests take effect a few cycles after they are issued
 DEFAULT_LATENCY = 40
 NOMINAL_DELAY = 4
@@ -189,6 +203,47 @@
     return ZONE_BASE | (column << 5) | (zone << 4) | (group << 2)
 
 
+@dataclass
+class Episode:
+    fall: int
+    stop: int
+    release: int = None
+
+
+def pin_low(intervals, point):
+    # The pin level at a time in 16ths of a clk_smp period, for a sample that must not meet an edge of it
+    for start, end in intervals:
+        if point in (start, end):
+            raise ModelError(f"reset pin changes at the clock edge at {point / RESET_STEPS}")
+        if start < point < end:
+            return True
+    return False
+
+
+def reset_sequencer(edges, intervals):
+    # Step reset_sequencer through the edges of its clock and return its episodes: the pin's fall,
+    # the edge after which the stop falls, and the edge after which the stop and the clear rise
+    stage1 = stage2 = clear = delay0 = delay1 = 1
+    episodes = []
+    current = None
+    for edge in edges:
+        next_run = stage1 & (stage2 | (1 - clear))
+        low = pin_low(intervals, edge * RESET_STEPS)
+        stopped_before = (stage2, clear) != (1, 1)
+        stage1, stage2, delay0, delay1, clear = (
+            0 if low else 1, next_run, next_run | stage2, next_run | delay0, next_run | delay1)
+        if current is None and stage2 == 0:
+            start = max(i[0] for i in intervals if i[0] < edge * RESET_STEPS)
+            current = Episode(fall=start // RESET_STEPS, stop=edge)
+            episodes.append(current)
+        if current is not None and stopped_before and (stage2, clear) == (1, 1):
+            current.release = edge
+            current = None
+    if current is not None:
+        raise ModelError(f"reset entered at {current.fall} is not released within the segment")
+    return episodes
+
+
 # Stimulus of one run
 
 @dataclass
@@ -208,6 +263,7 @@
     figure_den: int = 0
     aborted: bool = False
     first_edge: bool = False
+    hold: bool = False
     ignore: int = 0
     poll_mask: int = 0
     poll_value: int = 0
@@ -343,6 +399,9 @@
         self.counters_dirty = False
         self.segment_base = []
         self.checks = []
+        self.intervals = {"smp": [], "cfg": []}
+        self.episodes = {"smp": [], "cfg": []}
+        self.masked = set()
 
     # Future items
 
@@ -366,6 +425,12 @@
                 self.logs["events"].set(when, self.counters["events"])
             elif kind == "record":
                 self.due.append(payload)
+            elif kind == "mask":
+                # control_regs reads every counter as 0 from the first edge that sees the stop
+                self.masked.add(when)
+                for name in self.counters:
+                    self.counters[name] = 0
+                    self.logs[name].set(when, 0)
 
     # Zone bitmaps
 
@@ -790,6 +855,22 @@
                         raise ModelError(f"counter {reg:#x} read at {self.where(low)} races a count ({op.note})")
                     op.rdata = log.value_at(low)
                 op.rmask = 0xFFFFFFFF & ~op.ignore
+            elif kind == "stopped_exact":
+                expected, fall = value
+                log = self.logs["stopped"]
+                first = bisect.bisect_right(log.times, low - MARGIN)
+                last = bisect.bisect_right(log.times, low + MARGIN)
+                raced = any(fall is None or t < fall for t in log.times[first:last])
+                if raced or log.value_at(low - 1) != expected:
+                    raise ModelError(f"zone access at {self.where(low)} races a change of STOPPED ({op.note})")
+            elif kind == "counter":
+                reg, expected = value
+                log = self.logs[COUNTERS[reg]]
+                first = bisect.bisect_right(log.times, low - MARGIN)
+                last = bisect.bisect_right(log.times, low + MARGIN)
+                raced = any(t <= low or t not in self.masked for t in log.times[first:last])
+                if raced or log.value_at(low) != expected:
+                    raise ModelError(f"counter {reg:#x} read at {self.where(low)} races a count ({op.note})")
             elif kind == "clear":
                 for name in COUNTERS.values():
                     log = self.logs[name]
@@ -863,17 +944,28 @@
             if previous_end > segment.length:
                 raise ModelError(f"op at {op.cycle} runs past the end of segment {index}")
             actions.setdefault(op.cycle + NOMINAL_DELAY, []).append(("op", op, latency))
+        for op in segment.ops:
+            if op.first_edge:
+                first = op.cycle + op.cycle % 2
+                actions.setdefault(first, []).append(("exact", op, 0))
         for ctl in segment.ctls:
             actions.setdefault(ctl.cycle, []).append(("ctl", ctl, 0))
+        for time, kind, episode in self.plan_resets(base, segment):
+            actions.setdefault(time - base, []).append(("reset", (kind, episode), 0))
         self.blocks = blocks
         self.base = base
         for cycle in range(segment.length):
             time = base + cycle
             for kind, item, latency in actions.get(cycle, []):
+                if kind == "exact":
+                    self.exact_op(time, item)
+            for kind, item, latency in actions.get(cycle, []):
                 if kind == "ctl":
                     self.apply_ctl(time, item)
+                elif kind == "reset":
+                    self.reset_step(time, *item)
             for kind, item, latency in actions.get(cycle, []):
-                if kind == "op":
+                if kind == "op" and not item.first_edge:
                     start = base + item.cycle
                     window = (start, start + latency)
                     self.apply_op(time, item, window, False)
@@ -886,40 +978,8 @@
 
     def apply_ctl(self, time, ctl):
         kind = ctl.kind
-        if kind == "smp_reset":
-            for item in self.future:
-                if item[2] == "event" and time - 1 <= item[0] <= time + 1:
-                    raise ModelError(f"clk_smp reset at {time} races zone_event")
-            self.future = [item for item in self.future if item[0] <= time]
-            heapq.heapify(self.future)
-            self.settle(time)
-            self.due = []
-            self.queue.clear()
-            self.fifo_clear(time)
-            self.fifo_writes.clear()
-            self.emptied = 0
-            self.smp_reset = True
-            self.wave = None
-            self.wave_count = 0
-            self.holdoff_end = [FAR_PAST, FAR_PAST]
-            self.pending_set = None
-            self.last_take = FAR_PAST
-            self.last_activity = FAR_PAST
-            for name in self.counters:
-                self.counters[name] = 0
-                self.logs[name].set(time, 0)
-        elif kind == "smp_release":
-            self.smp_reset = False
-            self.smp_reset_end = time + 2
-            self.accept_from = time + 3
-            self.active_set = copy.copy(self.committed)
-        elif kind == "cfg_reset":
-            if self.enable and self.blocks_between(time - 1, time + MARGIN, True) is not None:
-                raise ModelError(f"start block races the clk_cfg reset at {time}")
-            self.holding = Settings()
-            self.committed = Settings()
-            self.enable = False
-        elif kind == "cfg_release":
+        if kind in ("smp_reset", "smp_release", "smp_pulse", "cfg_reset", "cfg_release", "cfg_pulse"):
+            # Planned by plan_resets, which steps the domain's sequencer
             pass
         elif kind == "disp_reset":
             if self.disp_reset:
@@ -950,6 +1010,235 @@
         else:
             raise ModelError(f"unknown control {kind}")
 
+    # Two-step reset entry of the clk_smp and clk_cfg domains
+
+    def plan_resets(self, base, segment):
+        # Turn the segment's reset controls into pin intervals, in 16ths of a clk_smp period, and step
+        # each domain's sequencer through them. Returns the actions of the episodes in time order.
+        intervals = {"smp": [], "cfg": []}
+        held = {"smp": None, "cfg": None}
+        for ctl in sorted(segment.ctls, key=lambda c: c.cycle):
+            domain, _, action = ctl.kind.partition("_")
+            if domain not in intervals or action not in ("reset", "release", "pulse"):
+                continue
+            point = (base + ctl.cycle) * RESET_STEPS + CONTROL_STEP
+            if action == "reset":
+                if not 0 <= ctl.arg < RESET_DELAY_LIMIT:
+                    raise ModelError(f"{ctl.kind} at {ctl.cycle} delayed past the next rising clk_smp edge")
+                if held[domain] is not None:
+                    raise ModelError(f"{ctl.kind} at {ctl.cycle} while the pin is held")
+                held[domain] = point + ctl.arg
+            elif action == "release":
+                if held[domain] is None:
+                    raise ModelError(f"{ctl.kind} at {ctl.cycle} with the pin high")
+                intervals[domain].append((held[domain], point))
+                held[domain] = None
+            else:
+                if not 0 < ctl.arg < PULSE_LIMIT:
+                    raise ModelError(f"{ctl.kind} at {ctl.cycle} of {ctl.arg} steps")
+                intervals[domain].append((point, point + ctl.arg))
+        for domain, start in held.items():
+            if start is not None:
+                raise ModelError(f"{domain} reset pin still low at the end of the segment")
+        end = base + segment.length
+        self.intervals = intervals
+        self.episodes = {
+            "smp": reset_sequencer(range(base, end), intervals["smp"]),
+            "cfg": reset_sequencer(range(base | 1, end, 2), intervals["cfg"]),
+        }
+        actions = []
+        for episode in self.episodes["smp"]:
+            actions.append((episode.fall, "smp_fall", episode))
+            actions.append((episode.release - 2, "smp_rise", episode))
+        for episode in self.episodes["cfg"]:
+            actions.append((episode.fall, "cfg_fall", episode))
+        return sorted(actions, key=lambda a: a[0])
+
+    def reset_step(self, time, kind, episode):
+        if kind == "smp_fall":
+            self.smp_fall(time, episode)
+        elif kind == "smp_rise":
+            self.smp_reset = False
+            self.smp_reset_end = episode.release
+            self.accept_from = episode.release + 1
+            self.active_set = copy.copy(self.committed)
+        elif kind == "cfg_fall":
+            if self.enable and self.blocks_between(time - 1, time + MARGIN, True) is not None:
+                raise ModelError(f"start block races the clk_cfg reset at {time}")
+            self.holding = Settings()
+            self.committed = Settings()
+            self.enable = False
+
+    def smp_fall(self, time, episode):
+        # zone_event stays low from the fall of the pin until the release, as every output of a domain
+        # in reset. Counts up to the stop stay readable, and every counter reads 0 from the first edge
+        # that sees the stop. Records after the fall are lost with the FIFO.
+        self.settle(time)
+        kept = []
+        for when, _, kind, payload in self.future:
+            if kind == "event" and when <= episode.stop:
+                kept.append((when, "count", ("events", 1)))
+            elif kind == "count" and when <= episode.stop:
+                kept.append((when, kind, payload))
+        self.future = []
+        for when, kind, payload in kept:
+            self.later(when, kind, payload)
+        self.later(episode.stop + 1, "mask", None)
+        self.due = []
+        self.queue.clear()
+        self.fifo_clear(time)
+        self.fifo_writes.clear()
+        self.emptied = 0
+        self.smp_reset = True
+        self.wave = None
+        self.wave_count = 0
+        self.holdoff_end = [FAR_PAST, FAR_PAST]
+        self.pending_set = None
+        self.last_take = FAR_PAST
+        self.last_activity = FAR_PAST
+
+    def stop_seen(self, domain, edge):
+        # The other domain's readers see the stop from the edge after it falls until the release
+        return any(e.stop < edge <= e.release for e in self.episodes[domain])
+
+    def first_stop_edge(self, edge):
+        # The first clk_cfg edge from this one that sees the clk_smp stop, if any before the release
+        for e in self.episodes["smp"]:
+            if edge <= e.release and e.stop + 1 <= e.release:
+                first = max(edge, e.stop + 1)
+                first += 1 - first % 2
+                if first <= e.release:
+                    return first
+        return None
+
+    def check_loaded(self, edge, what):
+        for e in self.episodes["smp"]:
+            if edge == e.release + 1:
+                raise ModelError(f"{what} at {self.where(edge)} meets the first edge after the clk_smp release")
+
+    def stopped_exact(self, edge, op):
+        # STOPPED as control_regs reads it at an edge. Between the pin's fall and the stop it still
+        # reads the value from before the fall.
+        if self.stop_seen("smp", edge):
+            return 0
+        log = self.logs["stopped"]
+        for e in self.episodes["smp"]:
+            if e.fall < edge <= e.stop:
+                return log.value_at(e.fall - 1)
+            if e.release < edge <= e.release + MARGIN:
+                raise ModelError(f"zone access at {self.where(edge)} right after a clk_smp release ({op.note})")
+        # Checked with the whole log in check_windows, where only a reset from this edge on may change it
+        value = log.value_at(edge - 1)
+        falls = [e.fall for e in self.episodes["smp"] if e.fall >= edge]
+        self.checks.append(("stopped_exact", (edge, edge), (value, min(falls, default=None)), op))
+        return value
+
+    def counter_exact(self, reg, edge, op):
+        # Checked with the whole log in check_windows, where only the mask at a stop may follow it
+        if self.stop_seen("smp", edge):
+            return 0
+        value = self.logs[COUNTERS[reg]].value_at(edge)
+        self.checks.append(("counter", (edge, edge), (reg, value), op))
+        return value
+
+    def exact_op(self, time, op):
+        # An op whose address (and data) the bench presents for the clk_cfg edge at this time, where
+        # an idle slave takes it. The slave starts it two cycles later, and the model follows it edge
+        # by edge through the resets of the segment.
+        first = time
+        start = first + 2
+        for e in self.episodes["cfg"]:
+            if e.fall < first <= e.release:
+                low = [pin_low(self.intervals["cfg"], p) for p in (first * RESET_STEPS - 8, first * RESET_STEPS + 8)]
+                if not any(low):
+                    raise ModelError(f"op at {self.where(first)} meets a clk_cfg reset with the pin high")
+                op.aborted = True
+                return
+        if self.blocks_between(first - 2, start + 6, True) is not None:
+            raise ModelError(f"start block near the op at {self.where(first)}")
+        addr = op.addr
+        done, resp, rdata, rmask = start, OKAY, 0, 0
+        if op.kind == "write" and addr < ZONE_BASE:
+            reg = addr & 0xFFFC
+            if reg == CTRL and op.data & CTRL_COMMIT:
+                done, resp = self.commit_exact(start, op)
+            elif reg == CTRL and op.data & CTRL_ABORT or reg == CNT_CLEAR:
+                raise ModelError(f"op at {self.where(first)} is an abort or a clear, which the model does not time")
+            else:
+                self.write_register(start, op, (start, start))
+        elif op.kind == "read" and addr < ZONE_BASE:
+            reg = addr & 0xFFFC
+            if reg == STATUS:
+                raise ModelError(f"STATUS read at {self.where(first)} is not timed exactly")
+            if reg in COUNTERS:
+                rdata = self.counter_exact(reg, start, op)
+            else:
+                rdata, _ = self.read_register(reg)
+            rmask = 0xFFFFFFFF & ~op.ignore
+        elif op.kind in ("write", "read"):
+            done, resp, rdata, rmask = self.zone_exact(start, op)
+        else:
+            raise ModelError(f"op kind {op.kind} at {self.where(first)} is not timed exactly")
+        # The bench takes a response at the second clk_cfg edge after it rises, and counts the op as
+        # cut by a clk_cfg reset whose pin falls before it has driven its next inputs
+        cuts = [e.fall for e in self.episodes["cfg"] if e.fall >= first]
+        if op.hold:
+            done = None
+        op.aborted = bool(cuts) and (done is None or min(cuts) <= done + 1)
+        if not op.aborted and done is None:
+            raise ModelError(f"op at {self.where(first)} is never answered, and no clk_cfg reset cuts it")
+        if op.aborted and min(cuts) > first + op.latency - 2:
+            raise ModelError(f"op at {self.where(first)} is cut after its deadline")
+        op.resp = resp
+        op.rresp = resp
+        op.rdata = rdata
+        op.rmask = rmask if resp == OKAY else 0
+
+    def commit_exact(self, start, op):
+        # setting_banks decides at the next clk_smp edge, unless it sees a stop there, and control_regs
+        # takes the answer at the next clk_cfg edge, or ends the wait with SLVERR once it sees the
+        # clk_smp stop
+        decide = start + 1
+        self.check_loaded(decide, "commit")
+        if self.stop_seen("cfg", decide):
+            return None, SLVERR
+        answer = start + COMMIT_DONE_CYCLES
+        if self.stop_seen("smp", decide):
+            return self.first_stop_edge(answer), SLVERR
+        taken = self.commit_outcome(decide, decide)
+        if taken:
+            self.pending_set = copy.copy(self.holding)
+        if self.stop_seen("smp", answer):
+            return answer, SLVERR
+        if not taken:
+            return answer, SLVERR
+        self.committed = copy.copy(self.holding)
+        self.enable = bool(op.data & CTRL_ENABLE)
+        return answer, OKAY
+
+    def zone_exact(self, start, op):
+        # zone_access issues at the next clk_smp edge unless it sees a stop there. The lane writes two
+        # edges later, and control_regs takes the answer 8 cycles after the request, or ends the
+        # wait with SLVERR once it sees the clk_smp stop.
+        if not self.stopped_exact(start, op):
+            return start, SLVERR, 0, 0
+        issue = start + 1
+        self.check_loaded(issue, "zone access")
+        if self.stop_seen("cfg", issue):
+            return None, SLVERR, 0, 0
+        if self.stop_seen("smp", issue):
+            return self.first_stop_edge(start + 2), SLVERR, 0, 0
+        rdata, rmask = 0, 0
+        if op.kind == "write":
+            self.zone_write(op.addr, op.data, op.strb)
+        else:
+            rdata, rmask = self.zone_read(op.addr)
+        answer = start + ZONE_DONE_CYCLES
+        stop = self.first_stop_edge(start + 2)
+        if stop is not None and stop <= answer:
+            return stop, SLVERR, 0, 0
+        return answer, OKAY, rdata, rmask
+
     # Results relative to segments
 
     def segment_of(self, time):
