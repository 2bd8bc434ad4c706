diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-21 03:14:11.605054594 +0000
+++ b/model/gen_cases.py	2026-12-21 03:20:09.796375762 +0000
@@ -354,11 +354,43 @@
         b.burst(t, 1, slots[i % len(slots)])
         t = (t + 1 + pm.GUARD) & TS_MASK
     b.run(pm.ts_diff(t, b.now()) + 64)
-    b.final_reads(b.count, slots)
+    held = add_held_handoffs(b, 40)
+    b.final_reads(b.count, list(slots) + held)
     b.finish()
     return b
 
 
+def add_held_handoffs(b, first_slot, batch=10):
+    """Short bursts while n_comp_valid comes every 7 clocks, then a full
+    queue. Returns the slots to read back."""
+    held = range(first_slot, first_slot + 3)
+    for slot in held:
+        b.channel(slot, *fresh_channel(b.rng))
+
+    # With no period end the first two slip and wait for their hand-offs,
+    # and the third's load instant finds one waiting: it is dropped late on
+    # the next sample. Both hand-offs follow the first period end.
+    t = b.now() + 60
+    plans = []
+    for slot in held:
+        plans.append(b.burst(t, 1, slot))
+        t = (t + 1 + pm.GUARD) & TS_MASK
+    b.run(pm.ts_diff(plans[0].t0 - pm.LOAD_LEAD, b.now()) - 4)
+    b.run(pm.ts_diff(plans[-1].t0 - pm.LOAD_LEAD, b.now()) + 4, gap=7)
+    b.run(40)
+
+    # a batch larger than the queue, offered at one sample
+    full = range(first_slot + 3, first_slot + 3 + batch)
+    at = b.count
+    t = b.now() + 60
+    for slot in full:
+        b.channel(slot, *fresh_channel(b.rng))
+        b.burst(t, 1, slot, offer=at)
+        t = (t + 1 + pm.GUARD) & TS_MASK
+    b.run(pm.ts_diff(t, b.now()) + 64)
+    return list(held) + list(full)
+
+
 def case_same_slot():
     b = Builder("same_slot", 104, start_ts=0x7FFF0000)
     b.exact_store_order = True
@@ -533,10 +565,42 @@
     # port's slowest timing
     b.run(800)
     add_reset_access(b)
+    add_ctrl_after_reset(b, 7)
     b.finish()
     return b
 
 
+def add_ctrl_after_reset(b, slot):
+    """CTRL = 1 across a core reset. The core takes it again once ready, so
+    a burst after the reset leaves the host's taps in place."""
+    b.run(100)
+    b.event(b.count, pm.REG_WRITE, pm.REG_CTRL, 1, note="adapt off")
+    b.run(60)
+    s, d = b.count, 20
+    b.event(s, pm.CORE_RESET, data=d)
+    b.run(d + 90)
+
+    # the initialization pass has cleared the stores
+    gain, delay = (11000, -6000), -40
+    b.channel(slot, gain, 4 * delay - 9)
+    taps = [(0, 0)] * b.sizes.n
+    taps[b.sizes.centre] = gain
+    words = pm.pack_tap_words(taps, b.sizes)
+    record = pm.pack_record(delay, 0, 0, 0, 0)
+    preload(b, b.count, slot, delay, gain)
+    b.run(150)
+
+    # The window discards up to the first tlast after the reset, so a stale
+    # packet goes ahead of the burst's own.
+    t0 = (b.now() + 30) & TS_MASK
+    b.burst(t0, 120, slot, stale_before=True)
+    b.run(pm.ts_diff(t0, b.now()) + 120 + 60)
+    b.event(b.count, pm.IND_READ, (pm.MEM_SLOT << 12) | slot, record, note="record not written back")
+    for w, word in enumerate(words):
+        b.event(b.count, pm.IND_READ, (pm.MEM_TAP << 12) | (8 * slot + w), word, note="taps not written back")
+    b.event(b.count, pm.REG_WRITE, pm.REG_CTRL, 3, note="adapt on")
+
+
 def case_slips():
     b = Builder("slips", 108, start_ts=0xFFFFF600)
     for slot in (20, 21, 22):
@@ -680,12 +744,25 @@
     b.event(at, pm.REG_READ, pm.REG_STATUS, 0x1, 0xFFFFFFFF)
     b.run(400)
 
-    def burst_here(length, lead=30):
+    def burst_here(length, lead=30, on=slot):
         t0 = (b.now() + lead) & TS_MASK
-        b.burst(t0, length, slot)
+        b.burst(t0, length, on)
         b.run(pm.ts_diff(t0, b.now()) + length + 60)
         return t0
 
+    # CTRL = 0 before a ctrl reset: the core takes the reset value 3 again,
+    # so the next burst is cancelled and writes back its preloaded taps.
+    preset = 51
+    gain = (-9000, 9000)
+    b.channel(preset, gain, 4 * 96 + 13)
+    b.event(b.count, pm.REG_WRITE, pm.REG_CTRL, 0, note="cancel and adapt off")
+    preload(b, b.count, preset, 96, gain)
+    b.run(200)
+    b.event(b.count, pm.CTRL_RESET, data=12, note="ctrl reset with CTRL = 0")
+    b.event(b.count, pm.REG_READ, pm.REG_CTRL, 3, 0xFFFFFFFF)
+    b.run(40)
+    burst_here(120, on=preset)
+
     burst_here(150)
     b.event(b.count, pm.REG_WRITE, pm.REG_CTRL, 1, note="adapt off")
     b.run(40)
@@ -707,7 +784,7 @@
     b.event(b.count, pm.REG_WRITE, pm.REG_CTRL, 3, note="adapt on")
     b.run(40)
     burst_here(154)
-    b.final_reads(b.count, [slot])
+    b.final_reads(b.count, [slot, preset])
     b.finish()
     return b
 
@@ -1078,6 +1155,10 @@
         line += f", correlators free {f['min_release_margin']} clocks before the next window"
     if f["window_full_clocks"]:
         line += f", reference feed held {f['window_full_clocks']} clocks by the full window"
+    if f["held_loads"]:
+        line += f", {f['held_loads']} loads held by a waiting burst, {f['held_handoffs']} hand-offs behind one"
+    if f["max_queue"] == pm.QUEUE_DEPTH:
+        line += ", queue full"
     for clock, mode, words in f["reset_feed"]:
         where = f"word {words} of a packet" if mode == "data" else "between packets"
         line += f", core reset at clock {clock} cuts the reference feed at {where}"
diff -ru a/model/pcc_model.py b/model/pcc_model.py
--- a/model/pcc_model.py	2026-12-21 03:14:11.605149542 +0000
+++ b/model/pcc_model.py	2026-12-21 03:17:16.734438699 +0000
@@ -449,6 +449,11 @@
 # clocks after the command's first register access starts.
 IND_CUT_CLOCKS = 28
 CTRL_CROSSING = 12
+# The control side sends CTRL again once it sees core_ready after either
+# reset. The core's copy changes 9 to 12 core clocks after core_ready rises
+# and 11 or 12 after ctrl_rst_n is released, a few more with a metastable
+# synchronizer stage, so a load within this many clocks is refused.
+CTRL_RESEND = 16
 
 
 @dataclass
@@ -533,6 +538,8 @@
     lost: bool = False
     stall_j: int = None
     stall_clock: int = None
+    wait_from: int = None
+    behind: object = None
 
     @property
     def t0(self):
@@ -670,6 +677,12 @@
                      REG_RDATA_LO: 0, REG_RDATA_HI: 0}
         self.ind_error = 0
 
+    def resend_ctrl(self, first, last):
+        """The core takes CTRL again after a reset, somewhere between first
+        and last + CTRL_RESEND."""
+        self.core_ctrl = self.regs[REG_CTRL]
+        self.ctrl_effects.append((first, last + CTRL_RESEND))
+
     def reg_read(self, addr, c):
         if addr == REG_ID:
             return 0x50430000 | self.sizes.n
@@ -746,6 +759,7 @@
                 self.hazard(f"REG_READ {ev.addr:#x} at sample {ev.at}: model {value:#x}, case {ev.data:#x}")
         elif ev.op == CTRL_RESET:
             self.register_reset()
+            self.resend_ctrl(ev.earliest, ev.latest)
         elif ev.op == IND_READ:
             if self.indirect(ev, False, c):
                 self.hazard(f"IND_READ {ev.addr:#x} at sample {ev.at} fails in the model")
@@ -781,6 +795,7 @@
         self.pending_store = []
         self.store_busy = None
         self.last_loaded = None
+        self.waiting = None
         self.prev_sample = None
         self.period_start = None
         self.core_ctrl = 3
@@ -816,6 +831,14 @@
         b.end_sample = n
         b.end_clock = self.valid_clock[n] if clock is None else clock
         b.handoff = self.handoff_clock(b.end_clock)
+        # Behind a burst that still waits for its hand-off, this one goes
+        # once the hand-off register is released, at copy count 2N - 1.
+        w = self.waiting
+        if w is not None and w is not b and w.handoff > b.end_clock:
+            after = w.handoff + 2 * self.sizes.n + 2
+            if b.handoff < after:
+                b.handoff = after
+                b.behind = w
         if b.handoff > self.valid_clock[-1]:
             raise CheckError(f"burst T0 {b.t0:#x} ends too close to the end of the north stream")
         self.pipeline.append(b)
@@ -913,9 +936,22 @@
             self.drop(e, c, guard=1)
         elif lead < LOAD_LEAD:
             self.drop(e, c, late=1)
-        elif lead == LOAD_LEAD:
+        elif lead == LOAD_LEAD and not self.load_held(e, c - 1):
             self.load(e, n, c)
 
+    def load_held(self, e, v):
+        """True when a burst waits for its hand-off in the clock of the load
+        instant's valid. The head is then dropped late on the next sample."""
+        w = self.waiting
+        if w is None:
+            return False
+        if abs(v - w.handoff) <= 1:
+            self.hazard(f"descriptor T0 {e.t0:#x}: load instant at the hand-off of the waiting burst")
+        if w.wait_from < v < w.handoff:
+            self.held_loads += 1
+            return True
+        return False
+
     def drop(self, e, c, late=0, guard=0):
         e.dropped = True
         e.free = c + 1
@@ -926,6 +962,12 @@
     def load(self, e, n, c):
         if self.active is not None:
             self.hazard(f"descriptor T0 {e.t0:#x} loads while another burst is active")
+        last = self.last_loaded
+        if last is not None and last.end_clock is not None and last.handoff > c:
+            if self.waiting is not None and self.waiting.handoff > c:
+                self.hazard(f"descriptor T0 {e.t0:#x} loads while two bursts wait for their hand-offs")
+            last.wait_from = c
+            self.waiting = last
         b = Burst(e, c, n, self.core_ctrl & 1, (self.core_ctrl >> 1) & 1)
         e.loaded = True
         e.burst = b
@@ -1064,6 +1106,7 @@
         self.queue.append(e)
         self.entries.append(e)
         self.desc_ptr += 1
+        self.max_queue = max(self.max_queue, self.occupancy(c))
 
     def oldest_needed(self):
         b = self.active
@@ -1154,6 +1197,7 @@
         self.store_busy = None
         self.active = None
         self.last_loaded = None
+        self.waiting = None
         self.prev_sample = None
         self.period_sample = -1
         self.period_start = None
@@ -1168,11 +1212,14 @@
         self.reset_clocks = []
         self.reset_feed_state = []
         self.window_full_clocks = 0
+        self.held_loads = 0
+        self.max_queue = 0
         self.ld_start = None
         self.register_reset()
         self.schedule_events()
 
         reset_at = {a for a, _, _ in self.resets}
+        ready_at = {ready for _, _, ready in self.resets}
         ev_index = 0
         last_clock = max(self.valid_clock[-1] + PERIOD, self.events_end) + 1
         if end_clock is not None:
@@ -1181,6 +1228,8 @@
         for c in range(last_clock):
             if c in reset_at:
                 self.flush(c)
+            if c in ready_at:
+                self.resend_ctrl(c, c)
             resetting = self.in_reset(c)
 
             n = self.clock_to_sample.get(c)
@@ -1217,6 +1266,7 @@
         figures = {"max_core_wait": 0, "max_wb_after_last": 0, "min_release_margin": None,
                    "loads_before_handoff": 0, "min_handoff_gap": None, "cut_commands": self.cut_commands,
                    "max_store_wait": 0, "window_full_clocks": self.window_full_clocks,
+                   "held_loads": self.held_loads, "held_handoffs": 0, "max_queue": self.max_queue,
                    "reset_feed": self.reset_feed_state}
 
         for e in self.entries:
@@ -1253,20 +1303,27 @@
                 gap = nxt.handoff - b.handoff
                 if figures["min_handoff_gap"] is None or gap < figures["min_handoff_gap"]:
                     figures["min_handoff_gap"] = gap
-            if b.copy_start != b.handoff:
+            # A burst handed off right behind a waiting one is outside the
+            # spacing that the solver's bounds assume.
+            held = b.behind is not None
+            figures["held_handoffs"] += int(held)
+            if held and b.behind.copy_start != b.behind.handoff:
+                self.hazard(f"burst T0 {b.t0:#x}: the burst ahead of it waits for the copy stage")
+            if b.copy_start != b.handoff and not held:
                 self.hazard(f"burst T0 {b.t0:#x}: copy waits {b.copy_start - b.handoff} clocks")
             wait = b.core_start - b.handoff
-            figures["max_core_wait"] = max(figures["max_core_wait"], wait)
-            if wait > sz.core_wait_bound:
+            if not held:
+                figures["max_core_wait"] = max(figures["max_core_wait"], wait)
+            if wait > sz.core_wait_bound and not held:
                 self.hazard(f"burst T0 {b.t0:#x}: core starts {wait} clocks after the hand-off "
                             f"(bound {sz.core_wait_bound})")
             if b.wb_grant is not None:
                 figures["max_store_wait"] = max(figures["max_store_wait"], b.wb_grant - b.wb_request)
                 after = b.wb_grant + sz.tap_words - self.valid_clock[b.end_sample]
                 figures["max_wb_after_last"] = max(figures["max_wb_after_last"], after)
-                if after > 400:
+                if after > 400 and not held:
                     self.hazard(f"burst T0 {b.t0:#x}: write-back ends {after} clocks after its last sample")
-                if b.wb_grant + sz.tap_words - b.handoff > sz.write_back_bound:
+                if b.wb_grant + sz.tap_words - b.handoff > sz.write_back_bound and not held:
                     self.hazard(f"burst T0 {b.t0:#x}: write-back ends past the bound of "
                                 f"{sz.write_back_bound} clocks after the hand-off")
             if nxt is not None:
@@ -1283,7 +1340,7 @@
                     figures["loads_before_handoff"] += 1
                     if nxt.end_clock is not None and nxt.end_clock <= b.handoff:
                         self.hazard(f"burst T0 {nxt.t0:#x} ends before the previous hand-off")
-            if b.handoff != b.end_clock + 2 * PERIOD:
+            if b.handoff != b.end_clock + 2 * PERIOD and not (held or b.wait_from is not None):
                 self.hazard(f"burst T0 {b.t0:#x}: an early valid moves its hand-off")
 
         self.check_store_order()
@@ -1298,7 +1355,7 @@
         for lo, hi in self.ctrl_effects:
             for lc, _ in self.load_log:
                 if lo <= lc <= hi:
-                    self.hazard(f"CTRL write reaches the core near the load at clock {lc}")
+                    self.hazard(f"CTRL reaches the core near the load at clock {lc}")
 
         keys = set()
         for c, beat in self.status:
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 03:14:11.605205676 +0000
+++ b/model/test_model.py	2026-12-21 03:18:35.660916337 +0000
@@ -227,6 +227,76 @@
     assert b.end_clock == period, f"underflow in the period at {b.end_clock}, the read at {read}"
 
 
+def ctrl_case(gap_after_reset):
+    # CTRL = 0 and a ctrl reset, then CTRL = 1 and a core reset, each
+    # followed by a burst; the first reset comes gap_after_reset samples
+    # before the first burst's load instant.
+    builder = gc.Builder("ctrl_resend", 116, start_ts=0x30000000)
+    builder.channel(3, (10000, 2000), 0)
+    builder.channel(4, (-6000, 9000), 0)
+    builder.run(72)
+    builder.event(72, pm.REG_WRITE, pm.REG_CTRL, 0)
+    builder.run(200)
+    first = builder.burst(builder.now() + 60, 40, 3)
+    builder.run(pm.ts_diff(first.t0 - pm.LOAD_LEAD, builder.now()) - gap_after_reset)
+    builder.event(builder.count, pm.CTRL_RESET, data=12)
+    builder.run(gap_after_reset + 40 + 60)
+    builder.event(builder.count, pm.REG_WRITE, pm.REG_CTRL, 1)
+    builder.run(60)
+    builder.event(builder.count, pm.CORE_RESET, data=20)
+    builder.run(20 + 90 + 100)
+    builder.burst(builder.now() + 40, 40, 4, stale_before=True)
+    builder.run(150)
+    builder.finish()
+    return pm.run_case(builder.build())
+
+
+def test_ctrl_sent_again_after_resets():
+    # The core takes CTRL = 3 after the ctrl reset and CTRL = 1 again after
+    # the core reset, and no write-back follows the second burst.
+    expect = [(0, 0), (1, 1)] if BAD else [(1, 1), (1, 0)]
+    result = ctrl_case(12)
+    seen = [(b.cancel_en, b.adapt_en) for b in result.bursts]
+    assert seen == expect, f"bursts loaded with (cancel, adapt) {seen}, expected {expect}"
+    assert result.bursts[1].wb_grant is None, "the burst after the core reset writes back"
+
+
+def test_ctrl_resend_window_refused():
+    # A load within the resend window after a ctrl reset is refused.
+    try:
+        ctrl_case(12 if BAD else 2)
+    except pm.CheckError as exc:
+        assert "CTRL reaches the core" in str(exc), f"refused for another reason: {exc}"
+        return
+    raise AssertionError("the model accepted a load next to the end of a ctrl reset")
+
+
+def test_load_held_by_waiting_burst():
+    # With n_comp_valid every 7 clocks no period ends: two slipped bursts
+    # wait, the third is dropped late on the sample after its load instant,
+    # and the second hands off 2N + 2 clocks after the first. The queue then
+    # fills to its depth and every burst of the batch is answered.
+    sz = pm.Sizes(pm.NUM_TAPS)
+    builder = gc.Builder("held", 117, start_ts=0x50000000)
+    builder.run(130)
+    slots = gc.add_held_handoffs(builder, 40)
+    builder.finish()
+    result = pm.run_case(builder.build())
+    a, b = result.bursts[:2]
+    drops = 0 if BAD else 1
+    assert len(result.drops) == drops, f"{len(result.drops)} drops, expected {drops}"
+    (clock, beat, entry), = result.drops
+    flags = pm.status_fields(beat)
+    load_instant = builder.load_sample(entry.t0)
+    assert a.slip and b.slip, "the first two bursts do not slip"
+    assert flags["late"] == 1 and entry.slot == slots[2], f"drop {flags} of slot {entry.slot}"
+    assert clock == result.valid_clock[load_instant + 1] + 1, "the drop is not on the sample after the load instant"
+    assert b.handoff == a.handoff + 2 * sz.n + 2, f"hand-offs {b.handoff - a.handoff} clocks apart"
+    assert result.figures["max_queue"] == pm.QUEUE_DEPTH, f"queue holds at most {result.figures['max_queue']}"
+    batch = result.bursts[2:]
+    assert len(batch) == len(slots) - 3 and all(x.status_clock is not None for x in batch), "a burst is lost"
+
+
 def test_model_rejects_bad_case():
     # A packet one sample short must stop the model, not pass silently.
     builder = gc.Builder("short_packet", 7)
@@ -259,6 +329,9 @@
     test_guard_span_after_long_idle,
     test_handoff_after_missing_valid,
     test_fill_stall_at_last_read,
+    test_ctrl_sent_again_after_resets,
+    test_ctrl_resend_window_refused,
+    test_load_held_by_waiting_burst,
     test_model_rejects_bad_case,
 ]
 
