diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-21 15:41:57.655871697 +0000
+++ b/model/make_cases.py	2026-12-21 15:44:14.804772993 +0000
@@ -876,6 +876,7 @@
     b.close(cycle + 2100, "clk_smp reset after an abort")
     b.read_counters()
     smp_reset_entry(b)
+    joint_resets(b)
     return b.finish()
 
 
@@ -905,13 +906,17 @@
     b.close(cycle + 150, "clk_cfg reset in mid-traffic")
     b.poll_stopped()
     b.read_counters()
-    # Enable without a commit, on the old bank
+    # Enable without a commit. Since ECO 3 the engine runs on the reset set, whose rules are off, where
+    # it ran on the old bank before
     b.read(RULE)
     b.write(CTRL, CTRL_ENABLE)
     cycle = b.stream(0, pattern_wave(25, level=40, top=90))
-    b.close(cycle + 120, "enabled again after clk_cfg reset, old bank")
+    b.close(cycle + 120, "enabled again after clk_cfg reset, reset set")
     b.read_counters()
     cfg_reset_entry(b)
+    staggered_resets(b)
+    cfg_reset_banks(b)
+    cfg_reset_wave_in_flight(b)
     return b.finish()
 
 
@@ -1172,7 +1177,8 @@
 
     # Commits: zone A's must-not rule committed in each phase of a clk_cfg reset. ENABLE falls with
     # the reset, so it is set again at edge R1+2, and the next waveform starts on the bank that
-    # holds the commit or on the old one. The reset set is then committed and taken again.
+    # holds the commit or on the old one until ECO 3, and since ECO 3 on the reset set, whose rules are
+    # off. The reset set is then committed and taken again.
     b.configure(Settings(), enable=True)
     b.write(RULE, 0x2)
     cycle = 10
@@ -1213,6 +1219,167 @@
     read_lane(b, CFG_LANE, words)
 
 
+# Joint and staggered resets of the clk_smp and clk_cfg domains (ECO 3). Each trial commits a set
+# that differs from the reset set in its gain, step and zone A's rule, resets, sets ENABLE without a
+# commit once both domains run again, and starts a waveform that hits zone A in column 0. The event,
+# its record and CNT_COLUMNS show the set that the engine runs on: on the reset set no event, whose
+# rules are off, and three columns completed by the first block; on the committed set an event with
+# rows 100 to 127 and one column; on that set's bank with the reset gain, rows 100 to 120. The pins
+# of a trial are (cycle, domain, action, argument), cycles counted from the trial's reset point.
+TRIAL_SET = Settings(gain=0x1100, step_int=0, step_frac=frac(0.5), rule=0x2)
+READ_BACK = RULE_LATENCY + MARGIN + 4
+JOINT_WIDTHS = range(1, 13)
+JOINT_DELAYS = (0, RESET_DELAY_LIMIT - 1)
+STAGGER_SMP_PULSE = 4
+STAGGER_CFG_PULSE = 4
+STAGGER_SMP_HOLD = 16
+STAGGER_SMP_OFFSETS = range(-6, 17)
+STAGGER_CFG_OFFSETS = tuple(a for a in range(-6, 19) if a != 0)
+SAME_CYCLE_DELAYS = ((0, 3), (3, 0), (1, 2), (2, 1))
+TRIAL_SPACING = 110
+
+
+def commit_trial_set(b, cycle):
+    # Write the trial's set into the holding registers and commit it with ENABLE
+    for addr, value in ((GAIN, TRIAL_SET.gain), (STEP_FRAC, TRIAL_SET.step_frac), (STEP_INT, TRIAL_SET.step_int),
+                        (RULE, TRIAL_SET.rule)):
+        cycle = exact(b, cycle, "write", addr, value) + 18
+    return exact(b, cycle, "write", CTRL, CTRL_ENABLE | CTRL_COMMIT)
+
+
+def run_trial_wave(b, cycle):
+    # Start the waveform and read CNT_COLUMNS once the first block's columns are counted
+    end = b.stream(cycle, pack(HIT_SAMPLES))
+    exact(b, cycle + READ_BACK, "read", CNT_COLUMNS)
+    return end
+
+
+def reset_trial(b, cycle, parity, pins):
+    # Commit the trial's set, place the pins from the first cycle of the given parity 20 cycles
+    # after the commit, set ENABLE once both sequences are over, and start the waveform
+    first = commit_trial_set(b, cycle)
+    reset_at = first + 20 + parity
+    for at, domain, action, arg in pins:
+        b.ctl(reset_at + at, f"{domain}_{action}", arg)
+    # The sequencers hold the stop until the clear has acted, so a short pulse ends with the clk_cfg
+    # release some 12 cycles after the fall
+    last = max(max(at + 8 for at, _, _, _ in pins), max(at + 18 for at, domain, _, _ in pins if domain == "cfg"))
+    first = exact(b, reset_at + last, "write", CTRL, CTRL_ENABLE)
+    return run_trial_wave(b, first + 24) + TRIAL_SPACING
+
+
+def joint_pins(width, delay):
+    # Both pins fall together and rise together a count of clk_smp periods later
+    return [(0, "smp", "reset", delay), (0, "cfg", "reset", delay),
+            (width, "smp", "release", 0), (width, "cfg", "release", 0)]
+
+
+def smp_across_cfg(offset, smp_delay, cfg_delay):
+    # A short clk_smp reset from a cycle offset to the fall of a clk_cfg reset held CFG_HOLD cycles
+    return [(0, "cfg", "reset", cfg_delay), (CFG_HOLD, "cfg", "release", 0),
+            (offset, "smp", "reset", smp_delay), (offset + STAGGER_SMP_PULSE, "smp", "release", 0)]
+
+
+def cfg_across_smp(offset, smp_delay, cfg_delay):
+    # A short clk_cfg reset from a cycle offset to the fall of a clk_smp reset held STAGGER_SMP_HOLD
+    # cycles, long enough that the clk_smp clear has acted before clk_cfg's stop when it falls first
+    return [(0, "smp", "reset", smp_delay), (STAGGER_SMP_HOLD, "smp", "release", 0),
+            (offset, "cfg", "reset", cfg_delay), (offset + STAGGER_CFG_PULSE, "cfg", "release", 0)]
+
+
+def later_delay(offset):
+    # The pin that falls in the later cycle takes each delay within its cycle in turn
+    return abs(offset) % RESET_DELAY_LIMIT
+
+
+def joint_resets(b):
+    # Joint pulses of 1 to 12 clk_smp periods, from a cycle of each clk_cfg phase, at the first and
+    # last delay within the cycle. A pulse of one period that no clk_cfg edge takes is a clk_smp
+    # reset alone, which keeps the committed set. Then a clk_cfg reset slid across a clk_smp reset
+    # held long, the clk_cfg pin falling first or after the clk_smp pin, at each cycle offset and
+    # clk_cfg phase, as in design review E14.
+    b.stop()
+    cycle = 10
+    for width in JOINT_WIDTHS:
+        for parity in (0, 1):
+            for delay in JOINT_DELAYS:
+                cycle = reset_trial(b, cycle, parity, joint_pins(width, delay))
+    b.close(cycle + 60, "joint clk_smp and clk_cfg pulses of 1 to 12 periods, each followed by a waveform")
+    b.stop()
+    cycle = 10
+    for offset in STAGGER_CFG_OFFSETS:
+        for parity in (0, 1):
+            smp_delay, cfg_delay = (later_delay(offset), 0) if offset < 0 else (0, later_delay(offset))
+            cycle = reset_trial(b, cycle, parity, cfg_across_smp(offset, smp_delay, cfg_delay))
+    b.close(cycle + 60, "clk_cfg resets staggered across a long clk_smp reset, each followed by a waveform")
+
+
+def staggered_resets(b):
+    # A short clk_smp reset slid across a clk_cfg reset, the clk_smp pin falling first or after the
+    # clk_cfg pin, at each cycle offset and clk_cfg phase; in the same cycle, in both orders within it
+    b.stop()
+    cycle = 10
+    for offset in STAGGER_SMP_OFFSETS:
+        for parity in (0, 1):
+            if offset == 0:
+                for smp_delay, cfg_delay in SAME_CYCLE_DELAYS:
+                    cycle = reset_trial(b, cycle, parity, smp_across_cfg(offset, smp_delay, cfg_delay))
+                continue
+            smp_delay, cfg_delay = (0, later_delay(offset)) if offset < 0 else (later_delay(offset), 0)
+            cycle = reset_trial(b, cycle, parity, smp_across_cfg(offset, smp_delay, cfg_delay))
+    b.close(cycle + 60, "clk_smp resets staggered across a clk_cfg reset, each followed by a waveform")
+
+
+def cfg_reset_banks(b):
+    # A clk_cfg reset alone returns the engine to the reset set (ECO 3), on whichever bank it runs and
+    # with a commit waiting or not. Each trial is a segment of its own, with the counters cleared and
+    # the trial's set committed before it. A waveform either takes the commit first, so that the engine
+    # turns to the bank that holds it, or not, so that the commit waits. The bank in use changes with
+    # each commit taken, so that each bank and each clk_cfg phase meet. The waveform after the reset
+    # must show the reset set.
+    for taken in (1, 0):
+        for trial in range(4):
+            parity = trial // 2
+            b.stop()
+            b.write(CNT_CLEAR, 0)
+            b.configure(TRIAL_SET)
+            cycle = 10
+            if taken:
+                cycle = run_trial_wave(b, cycle) + TRIAL_SPACING
+            reset_at = cycle + parity
+            b.ctl(reset_at, "cfg_reset")
+            b.ctl(reset_at + CFG_HOLD, "cfg_release")
+            first = exact(b, reset_at + CFG_HOLD + 8, "write", CTRL, CTRL_ENABLE)
+            cycle = run_trial_wave(b, first + 24)
+            b.close(cycle + TRIAL_SPACING, f"clk_cfg reset alone with a commit {'taken' if taken else 'waiting'}, "
+                                          f"trial {trial}")
+
+
+def cfg_reset_wave_in_flight(b):
+    # A waveform in progress at a clk_cfg reset alone runs to its end with the gain, offset and step
+    # of its start, but its rule stage reads the rules and holdoffs of its bank. After a clk_smp reset
+    # the engine runs on bank 0, which the reload after the clk_cfg release rewrites with the reset
+    # set (ECO 3) while the waveform runs. Zone B's hit in column 15 reaches the rule stage during the
+    # clk_cfg reset, before the reload, and raises its event on the waveform's own rules. Zone A's
+    # hit in column 120 reaches it after the reload and raises none, since the reset set's rules are
+    # off. The other samples map to row 13, which no word of the lane's trials sets.
+    late_set = Settings(gain=TRIAL_SET.gain, rule=0x22)
+    hits = {15: 2, 120: 120}
+    for parity in (0, 1):
+        b.stop()
+        b.write(CNT_CLEAR, 0)
+        b.configure(late_set)
+        b.ctl(10, "smp_reset")
+        b.ctl(10 + SMP_HOLD, "smp_release")
+        start = 60
+        cycle = b.stream(start, pack(waveform(ONE, lambda k, c: hits.get(c, 13))))
+        reset_at = start + 2 + parity
+        b.ctl(reset_at, "cfg_reset")
+        b.ctl(reset_at + CFG_HOLD, "cfg_release")
+        exact(b, reset_at + CFG_HOLD + 8, "write", CTRL, CTRL_ENABLE)
+        b.close(cycle + TRIAL_SPACING, f"waveform on bank 0 across a clk_cfg reset alone, trial {parity}")
+
+
 def random_bitmap(rng, density):
     bitmap = []
     for c in range(COLUMNS):
diff -ruN a/model/zone_model.py b/model/zone_model.py
--- a/model/zone_model.py	2026-12-21 15:41:57.656283982 +0000
+++ b/model/zone_model.py	2026-12-21 15:42:18.595701341 +0000
@@ -316,6 +316,7 @@
 class Wave:
     cfg: Settings
     number: int
+    start: int = FAR_PAST
     phase: int = 0
     open_column: int = None
     low: int = 0
@@ -472,7 +473,7 @@
             self.active_set = self.pending_set
             self.pending_set = None
             self.last_take = time
-        self.wave = Wave(cfg=self.active_set, number=self.wave_count)
+        self.wave = Wave(cfg=self.active_set, number=self.wave_count, start=time)
         self.wave_count += 1
 
     def cut(self, time):
@@ -530,11 +531,22 @@
             self.count(time + RULE_LATENCY, "waves")
             self.wave = None
 
+    def rule_settings(self, wave, stage):
+        # The front takes the gain, offset and step at the start, but the rule stage reads the rules
+        # and holdoffs of the waveform's bank at its own edge. Since ECO 3 the reload after a clk_cfg
+        # release rewrites both banks with the reset set, so a waveform begun before that edge is
+        # judged on the reset set from the first rule stage after it.
+        for episode in self.episodes["cfg"]:
+            if wave.start < episode.release + 1 < stage:
+                return Settings()
+        return wave.cfg
+
     def rule_stage(self, time, wave, completed, ended):
         stage = time + RULE_LATENCY
+        rules = self.rule_settings(wave, stage)
         violations = [None, None]
         for zone in (0, 1):
-            rule = wave.cfg.zone_rule(zone)
+            rule = rules.zone_rule(zone)
             if rule == RULE_MUST_NOT and not wave.decided[zone]:
                 for column, low, high in completed:
                     hit = self.lane(zone, column, low, high)
@@ -557,7 +569,7 @@
             if stage <= self.holdoff_end[zone]:
                 continue
             raised = True
-            self.holdoff_end[zone] = stage + wave.cfg.holdoff(zone)
+            self.holdoff_end[zone] = stage + rules.holdoff(zone)
             column, first, last, kind = violations[zone]
             self.later(stage, "record", record_word(column, first, last, zone, kind, wave.number))
         if raised:
@@ -1052,6 +1064,7 @@
             actions.append((episode.release - 2, "smp_rise", episode))
         for episode in self.episodes["cfg"]:
             actions.append((episode.fall, "cfg_fall", episode))
+            actions.append((episode.release + 1, "cfg_reload", episode))
         return sorted(actions, key=lambda a: a[0])
 
     def reset_step(self, time, kind, episode):
@@ -1068,6 +1081,20 @@
             self.holding = Settings()
             self.committed = Settings()
             self.enable = False
+        elif kind == "cfg_reload":
+            # Since ECO 3 the setting banks' loaded flag falls at the clk_smp edge after the clk_cfg
+            # stop falls, and at the first clk_smp edge at which the stop is high again, the edge after
+            # the release, bank 0 and the start registers reload from the committed set and bank 1
+            # from the holding set. Both hold the reset values then, so the engine runs on them
+            # whichever bank it ran on and whatever commit was waiting, and so does the rule stage of
+            # a waveform in progress (rule_settings). ENABLE is clear until the software sets it, at
+            # edge R1+2 at the earliest, so no start, commit or setting write meets the reload.
+            if self.enable:
+                raise ModelError(f"ENABLE set before the reload after the clk_cfg release at {self.where(time)}")
+            if self.committed != Settings() or self.holding != Settings():
+                raise ModelError(f"settings written before the reload after the clk_cfg release at {self.where(time)}")
+            self.active_set = copy.copy(self.committed)
+            self.pending_set = None
 
     def smp_fall(self, time, episode):
         # zone_event stays low from the fall of the pin until the release, as every output of a domain
@@ -1115,6 +1142,9 @@
         for e in self.episodes["smp"]:
             if edge == e.release + 1:
                 raise ModelError(f"{what} at {self.where(edge)} meets the first edge after the clk_smp release")
+        for e in self.episodes["cfg"]:
+            if edge == e.release + 1:
+                raise ModelError(f"{what} at {self.where(edge)} meets the reload after the clk_cfg release")
 
     def stopped_exact(self, edge, op):
         # STOPPED as control_regs reads it at an edge. Between the pin's fall and the stop it still
