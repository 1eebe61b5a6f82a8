diff --git a/model/builder.py b/model/builder.py
index b5d7a75..04d3a7a 100644
--- a/model/builder.py
+++ b/model/builder.py
@@ -5,7 +5,7 @@ import bisect
 from . import code
 from .channels import TAPS
 from .core import (COEF_STAGE, CHAN_EN, CODE_LAG, CTRL, ERROR, IRQ_STATUS,
-                   READ_ONLY, STATUS, TABLE_BASE, Core, check, region)
+                   READ_ONLY, STATUS, TABLE_BASE, ZERO_FILL, Core, check, region)
 
 WRITE = 0x01
 READ = 0x02
@@ -77,6 +77,7 @@ class Builder:
         self.chirp_rule = None
         self.streaming = True
         self.part_start = 0
+        self.fill_start = 0
         self.round_base = 0
         self.counted_base = 0
         self.dump_base = 0
@@ -234,6 +235,9 @@ class Builder:
             if kind == "state" or address == COEF_STAGE:
                 op.parked_watch = self.core.watch_read(STATUS, c + EARLIEST - MARGIN,
                                                        c + LATEST + MARGIN)
+            if address == CHAN_EN:
+                self.core.watch_enables(c + EARLIEST - MARGIN, c + LATEST + MARGIN, data,
+                                        op.holder)
         self.ops.append(op)
         return op
 
@@ -449,6 +453,10 @@ class Builder:
             for bit in range(4):
                 if op.data >> bit & 1:
                     none(f"irq{bit}", first - 1, last)
+        elif address == ZERO_FILL:
+            for channel in range(self.channels):
+                if op.data >> channel & 1:
+                    none(f"fill{channel}", first - 1, last)
         elif region(address) == "table" and changed:
             none(f"table_read:{(address - TABLE_BASE) >> 2}")
 
diff --git a/model/casefile.py b/model/casefile.py
index 72f1804..9d952df 100644
--- a/model/casefile.py
+++ b/model/casefile.py
@@ -44,6 +44,8 @@ def render_case(builder):
     first, last = builder.window
     meta = [len(builder.lines), len(ops), len(cx), len(pn), builder.channels,
             builder.update_cycles, first, last, builder.part_start]
+    if builder.fill_start:
+        meta.append(builder.fill_start)
     return {
         "meta.hex": lines(meta, 8),
         "stim.hex": lines(builder.lines, 17),
diff --git a/model/cases.py b/model/cases.py
index 00bd1fd..e589bec 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -416,9 +416,9 @@ def case_ahb(context):
     # provoke the refusals of the subordinate
     for address in regs.READ_ONLY:
         builder.later(lambda address=address: builder.write(address, 0xFFFF_FFFF))
-    for address in (0x0040, 0x0FFC, 0x1400, 0x2400, 0x3000, 0x6000, 0xFFFC, 0x0006, 0x1002):
+    for address in (0x0044, 0x0FFC, 0x1400, 0x2400, 0x3000, 0x6000, 0xFFFC, 0x0006, 0x1002):
         builder.later(lambda address=address: builder.read(address))
-    for address in (0x0044, 0x1404, 0x3FFC, 0x4000, 0x5FFC, 0x000A):
+    for address in (0x0048, 0x1404, 0x3FFC, 0x4000, 0x5FFC, 0x000A):
         builder.later(lambda address=address: builder.write(address, 0x5555_5555))
 
     # write and read back table words that the estimator leaves alone
@@ -435,6 +435,13 @@ def case_ahb(context):
     quiet_write(builder, regs.CTRL, 3)
     stream_rounds(builder, 4)
 
+    # clear the fills of the first two rounds in part, then all
+    builder.later(lambda: builder.read(regs.ZERO_FILL))
+    builder.later(lambda: builder.write(regs.ZERO_FILL, 0xFFFF_00F0))
+    builder.later(lambda: builder.read(regs.ZERO_FILL))
+    builder.later(lambda: builder.write(regs.ZERO_FILL, 0xFFFF_FFFF))
+    builder.later(lambda: builder.read(regs.ZERO_FILL))
+
     # run the init pass, park, use the state memory while parked
     est_control(builder, 7)
     est_control(builder, 3)
@@ -839,6 +846,7 @@ def reenable_part(builder, context):
         stage(builder, channel, taps)
     builder.later(lambda: builder.write(regs.CHAN_EN, core.all_channels))
     stream_settled(builder)
+    stream_rounds(builder, 2)
     boundary = builder.cycle
     builder.round(1)
     stream_rounds(builder, 10)
@@ -848,11 +856,180 @@ def reenable_part(builder, context):
     check_reenable(builder, boundary, returning, taps)
 
 
+# enable, zero fill
+
+
+FILL_TAPS = pack(0, 64, 128, 64, 1024, 0)
+
+
+def stage_all(builder, word, channels):
+    """Stage one set on several channels by hand while the estimator is parked."""
+    builder.later(lambda: builder.write(regs.COEF_SET0, word & 0xFFFFFFFF))
+    builder.later(lambda: builder.write(regs.COEF_SET1, word >> 32))
+    for channel in channels:
+        builder.later(lambda channel=channel: builder.write(regs.COEF_STAGE, channel))
+
+
+def chirp_in(builder, enables):
+    """Write CHAN_EN while the stream runs, and take it at a chirp two rounds after it
+    has surely landed, so that every channel it enables has a full delay line."""
+    builder.later(lambda: builder.write(regs.CHAN_EN, enables))
+    stream_settled(builder)
+    stream_rounds(builder, 2)
+    builder.round(1)
+    stream_rounds(builder, 2)
+
+
+def chirp_after_pause(builder, enables, rounds):
+    """Land CHAN_EN in a stream pause, then chirp after the given number of rounds."""
+    quiet_write(builder, regs.CHAN_EN, enables)
+    stream_rounds(builder, rounds)
+    builder.round(1)
+    stream_rounds(builder, 2)
+
+
+def read_fill(builder, filled):
+    """Read ACTIVE_EN and ZERO_FILL, clear ZERO_FILL and read it again."""
+    core = builder.core
+    check(core.active_en == core.chan_en, f"{builder.name}: ACTIVE_EN differs from CHAN_EN")
+    check(core.zero_fill == filled,
+          f"{builder.name}: ZERO_FILL is {core.zero_fill:#06x}, not {filled:#06x}")
+    builder.later(lambda: builder.read(regs.ACTIVE_EN))
+    builder.later(lambda: builder.read(regs.ZERO_FILL))
+    builder.later(lambda: builder.write(regs.ZERO_FILL, core.all_channels))
+    builder.later(lambda: builder.read(regs.ZERO_FILL))
+    stream_while(builder, lambda: builder.backlog)
+
+
+def bits(*channels):
+    return sum(1 << channel for channel in channels)
+
+
+def fill_part(builder, context):
+    channels = context.channels
+    slots = builder.slots
+    core = builder.core
+    every = core.all_channels
+    lower = (1 << (channels // 2)) - 1
+    upper = every & ~lower
+    builder.fill_start = builder.cycle
+
+    # give every channel taps that show x1 and x2
+    stage_all(builder, FILL_TAPS, range(channels))
+    stream_settled(builder)
+    builder.round(1)
+    stream_rounds(builder, 2)
+    read_fill(builder, every)
+
+    # enable slot 0 and the last slot 0 to 3 rounds before a chirp
+    ends = bits(0, channels - 1)
+    for rounds in range(4):
+        chirp_in(builder, every & ~ends)
+        chirp_after_pause(builder, every, rounds)
+        read_fill(builder, ends if rounds < 2 else 0)
+
+    # swap the enabled halves 3 to 0 rounds before a chirp
+    chirp_in(builder, lower)
+    for rounds in (3, 2, 1, 0):
+        chirp_after_pause(builder, upper, rounds)
+        read_fill(builder, upper if rounds < 2 else 0)
+        chirp_in(builder, lower)
+
+    # clear and set again an active and an inactive channel before one chirp
+    active, inactive = 2, channels - 3
+    chirp_in(builder, every & ~bits(inactive))
+    builder.later(lambda: builder.write(regs.CHAN_EN, every))
+    stream_settled(builder)
+    builder.later(lambda: builder.write(regs.CHAN_EN, every & ~bits(active, inactive)))
+    stream_settled(builder)
+    stream_rounds(builder, 2)
+    chirp_after_pause(builder, every, 1)
+    read_fill(builder, bits(inactive))
+
+    # disable a channel at the chirp that enables another
+    chirp_in(builder, every & ~bits(channels - 2))
+    chirp_after_pause(builder, every & ~bits(1), 0)
+    read_fill(builder, bits(channels - 2))
+    chirp_in(builder, every & ~bits(0))
+    chirp_after_pause(builder, every & ~bits(channels - 1), 1)
+    read_fill(builder, bits(0))
+
+    # Land the enable in a pause after slot 0, then after slot 1, of a chirp round.
+    # Each chirp round takes the CHAN_EN of its slot 0 sample, so the channels
+    # are enabled at the next chirp, which follows at once.
+    late = bits(0, 2, 4)
+    for split in (1, 2):
+        chirp_in(builder, every & ~late)
+        builder.drive_slots(0, split, 1)
+        quiet_write(builder, regs.CHAN_EN, every)
+        builder.drive_slots(split, slots)
+        check(core.active_en == every & ~late, f"{builder.name}: a late enable was taken")
+        builder.round(1)
+        stream_rounds(builder, 2)
+        read_fill(builder, late)
+
+
+def fill_dump_part(builder, context):
+    """Enable a channel at the chirp on round 0 of a dump, with one sample in its line."""
+    channels = context.channels
+    slots = builder.slots
+    core = builder.core
+    estimator = core.estimator
+    every = core.all_channels
+    target = channels - 1
+    builder.sources = realistic_channels(channels, context.seed)
+
+    # disable the target, start the code, the correlators and the estimator
+    chirp_in(builder, every & ~bits(target))
+    quiet_write(builder, regs.CTRL, 3)
+    stream_rounds(builder, 4)
+    est_control(builder, 7)
+    load_table(builder, context.table)
+    stream_while(builder, lambda: builder.dump_rounds() < 990 or builder.backlog)
+
+    # Drive rounds without the last slot while CHAN_EN lands, then one full round
+    # 1,023, so that the target loads one sample before the chirp.
+    stream_while(builder, lambda: builder.cycle + MARGIN < builder.next_op)
+    write = builder.write(regs.CHAN_EN, every)
+    while builder.dump_rounds() < 1023:
+        builder.drive_slots(0, slots - 1)
+    check(builder.cycle > write.cycle + LATEST + MARGIN,
+          f"{builder.name}: the enable lands after the last short round")
+    builder.round(0)
+    builder.round(1)
+    check(core.current_round.number == 0 and core.current_round.in_dump,
+          f"{builder.name}: the enabling chirp is not round 0 of a dump")
+    stream_while(builder, lambda: len(builder.dumps()) < 2)
+    builder.streaming = False
+    stream_while(builder, lambda: estimator.busy)
+
+    # read the record flags and ZERO_FILL, park, read the counters
+    history_slot = builder.dumps()[1][1]
+    fields = split_record(core.record_word(target, history_slot))
+    check(fields["mixed"] and fields["en_all"],
+          f"{builder.name}: the record of channel {target} is not mixed and enabled")
+    kinds = [kind for _, channel, kind in estimator.paths if channel == target]
+    check(kinds[-2:] == ["SKIP", "PRED"],
+          f"{builder.name}: channel {target} went {kinds} through the passes")
+    for channel in (target - 1, target):
+        flag_word(builder, channel, history_slot)
+    read_fill(builder, bits(target))
+    est_control(builder, 3)
+    for address in (regs.MEAS_COUNT, regs.PRED_COUNT):
+        builder.later(lambda address=address: builder.read(address))
+    stream_while(builder, lambda: builder.backlog)
+    builder.progress(f"  {builder.name}: channel {target} enabled with one sample in its line "
+                     f"at round 0 of dump 1, record mixed, passes {', '.join(kinds).lower()}")
+
+
 def case_enable(context):
     builder = context.builder("enable")
     enable_part(builder, context)
     separate_parts(builder)
-    reenable_part(builder, context.part(1))
+    second = context.part(1)
+    reenable_part(builder, second)
+    fill_part(builder, second)
+    fill_dump_part(builder, second)
     builder.finish()
     return builder
 
@@ -1046,12 +1223,39 @@ def pause_part(builder, context, pauses=True):
           f"{builder.name}: both paused dumps must be measured on every channel")
 
 
+def frame_part(builder, context):
+    """Enable channels in the pause between frames and chirp in the first, second and
+    third round of the next frame, all within its settling rounds."""
+    channels = context.channels
+    core = builder.core
+    every = core.all_channels
+    framed = bits(0, 7, channels - 1)
+    builder.fill_start = builder.cycle
+    builder.streaming = True
+
+    # give the framed channels taps that show x1 and x2
+    stage_all(builder, FILL_TAPS, (0, 7, channels - 1))
+    stream_settled(builder)
+    builder.round(1)
+    stream_rounds(builder, 2)
+    read_fill(builder, every)
+
+    for chirp_round in (1, 2, 3):
+        chirp_in(builder, every & ~framed)
+        read_fill(builder, 0)
+        chirp_after_pause(builder, every, chirp_round - 1)
+        check(core.current_round.settling, f"{builder.name}: frame chirp after its settling rounds")
+        read_fill(builder, framed if chirp_round < 3 else 0)
+    builder.streaming = False
+
+
 def case_gaps(context):
     builder = context.builder("gaps")
     gaps_part(builder, context)
     separate_parts(builder)
     second = context.part(1)
     pause_part(builder, second)
+    frame_part(builder, second)
     builder.finish()
 
     # Compare the paused dumps with the second part run alone without pauses, which
@@ -1326,13 +1530,59 @@ def reset_core_part(builder, context):
     builder.rounds(60)
 
 
+# reset_both, zero fill
+
+
+def reset_fill_part(builder, context):
+    channels = context.channels
+    core = builder.core
+    every = core.all_channels
+    waiting = bits(channels - 2)
+    builder.fill_start = builder.cycle
+
+    # stage taps that show x1 and x2, clear the fills of the last core reset
+    stage_all(builder, FILL_TAPS, (channels - 2,))
+    stream_settled(builder)
+    builder.round(1)
+    stream_rounds(builder, 2)
+    read_fill(builder, every)
+
+    # reset the fabric while an enable waits in a pause, then chirp
+    chirp_in(builder, every & ~waiting)
+    quiet_write(builder, regs.CHAN_EN, every)
+    wait_bus(builder)
+    start = builder.fabric_reset(6)
+    builder.idle_until(start + 4 * 6 + 8)
+    builder.round(1)
+    stream_rounds(builder, 2)
+    read_fill(builder, waiting)
+
+    # reset the core while an enable waits
+    chirp_in(builder, every & ~waiting)
+    builder.later(lambda: builder.write(regs.CHAN_EN, every))
+    stream_settled(builder)
+    builder.settle_bus()
+    wait_bus(builder)
+    start = builder.core_reset(40)
+    builder.idle_until(start + 40 + 4)
+
+    # stage taps on the reset sets and chirp in the first round
+    stage_all(builder, FILL_TAPS, (0, 1, channels - 2, channels - 1))
+    builder.settle_bus()
+    builder.round(1)
+    stream_rounds(builder, 3)
+    read_fill(builder, every)
+
+
 def case_reset_both(context):
     builder = context.builder("reset_both")
     reset_both_part(builder, context)
     builder.settle_bus()
     wait_bus(builder)
     builder.begin_part()
-    reset_core_part(builder, context.part(1))
+    second = context.part(1)
+    reset_core_part(builder, second)
+    reset_fill_part(builder, second)
     builder.finish()
     return builder
 
diff --git a/model/core.py b/model/core.py
index bdd6243..777e196 100644
--- a/model/core.py
+++ b/model/core.py
@@ -27,6 +27,7 @@ COEF_SET1 = 0x0030
 COEF_STAGE = 0x0034
 PENDING = 0x0038
 GENERATION = 0x003C
+ZERO_FILL = 0x0040
 TABLE_BASE = 0x1000
 STATE_BASE = 0x2000
 HISTORY_BASE = 0x4000
@@ -35,7 +36,7 @@ READ_ONLY = (ID, STATUS, ACTIVE_EN, UPDATE_CYC, MEAS_COUNT, PRED_COUNT,
              PENDING, GENERATION)
 REGISTERS = (ID, CTRL, CHAN_EN, CODE_LAG, STATUS, ACTIVE_EN, IRQ_STATUS,
              IRQ_ENABLE, UPDATE_CYC, MEAS_COUNT, PRED_COUNT, COEF_SET0,
-             COEF_SET1, COEF_STAGE, PENDING, GENERATION)
+             COEF_SET1, COEF_STAGE, PENDING, GENERATION, ZERO_FILL)
 
 IRQ_DUMP_DONE = 1
 IRQ_UPDATE_DONE = 2
@@ -59,7 +60,7 @@ def region(address):
     """Classify an address as the subordinate does."""
     if address & 3:
         return "unaligned"
-    if address < 0x0040:
+    if address <= ZERO_FILL:
         return "register"
     if TABLE_BASE <= address < TABLE_BASE + 0x400:
         return "table"
@@ -83,7 +84,8 @@ class Round:
 
 class Sample:
     __slots__ = ("cycle", "slot", "first", "chirp", "data", "round",
-                 "enable", "generation", "output")
+                 "enable", "generation", "output", "live", "doubtful", "fill",
+                 "chan_en")
 
     def __init__(self, cycle, slot, first, chirp, data, round_):
         self.cycle = cycle
@@ -95,6 +97,10 @@ class Sample:
         self.enable = [0, 0]
         self.generation = [0, 0]
         self.output = [(0, 0), (0, 0)]
+        self.live = [0, 0]
+        self.doubtful = [0, 0]
+        self.fill = [0, 0]
+        self.chan_en = None
 
 
 class Core:
@@ -110,7 +116,7 @@ class Core:
         self.delay = [[None, None] for _ in range(channels)]
         self.shadow = [None] * channels
         self.sums = [[0] * 6 for _ in range(channels)]
-        self.seen = [[0, 0, 1] for _ in range(channels)]
+        self.seen = [[0, 0, 1, 0] for _ in range(channels)]
         self.history = [[None] * 256 for _ in range(4)]
         self.table = [None] * 256
         self.state = [None] * 128
@@ -124,6 +130,7 @@ class Core:
         self.watching = []
         self.landings = {}
         self.shadow_writes = {}
+        self.enable_windows = []
         self.staged = []
         self.reset_control()
         if estimator is not None:
@@ -161,6 +168,13 @@ class Core:
         self.coef_set0 = 0
         self.coef_set1 = 0
         self.last_dump = 0
+        self.zero_fill = 0
+        self.fill_events = 0
+
+        # delay line counts, and how many loads until a count no longer
+        # depends on where a CHAN_EN write lands
+        self.line_count = [0] * self.channels
+        self.unsure = [0] * self.channels
 
         self.active = [unpack_set(IDENTITY_SET)] * self.channels
         self.active_word = [IDENTITY_SET] * self.channels
@@ -229,7 +243,7 @@ class Core:
         if kind == "register":
             update_cycles, meas_count, pred_count = self.counters()
             values = {
-                ID: (0xCA1B << 16) | (0x01 << 8) | self.channels,
+                ID: (0xCA1B << 16) | (0x02 << 8) | self.channels,
                 CTRL: self.ctrl,
                 CHAN_EN: self.chan_en,
                 CODE_LAG: self.code_lag,
@@ -244,6 +258,7 @@ class Core:
                 COEF_SET1: self.coef_set1,
                 PENDING: sum(bit << c for c, bit in enumerate(self.pending)),
                 GENERATION: sum(bit << c for c, bit in enumerate(self.generation)),
+                ZERO_FILL: self.zero_fill,
             }
             return values.get(address)
         if kind == "table":
@@ -293,6 +308,8 @@ class Core:
                 self.code_lag = data & 0xFF
             elif address == IRQ_STATUS:
                 self.irq_status &= ~data & 0xF
+            elif address == ZERO_FILL:
+                self.zero_fill &= ~data & self.all_channels
             elif address == IRQ_ENABLE:
                 self.irq_enable = data & 0xF
             elif address == COEF_SET0:
@@ -323,6 +340,20 @@ class Core:
         """Land a bus write so that its value holds from cycle on."""
         self.landings.setdefault(cycle, []).append((address, data, holder))
 
+    def watch_enables(self, first, last, data, holder):
+        """Mark the samples of channels whose loading a CHAN_EN write landing in
+        [first, last] may change."""
+        self.enable_windows.append((first, last, data & self.all_channels, holder))
+
+    def doubtful_channels(self, c):
+        """Return the channels whose CHAN_EN bit may change in cycle c."""
+        self.enable_windows = [window for window in self.enable_windows if window[1] >= c]
+        channels = 0
+        for first, last, data, holder in self.enable_windows:
+            if first <= c:
+                channels |= data ^ holder.get("before", self.chan_en)
+        return channels
+
     def watch_read(self, address, first, last):
         """Sample a read of address in every cycle from first to last."""
         check(first > self.cycle, "a read window must lie ahead")
@@ -423,13 +454,23 @@ class Core:
                     self.note("chirp")
             accepted = Sample(c, slot, first, chirp if first else 0,
                               ((i0, q0), (i1, q1)), self.current_round)
+            self.mark_live(accepted)
 
-        # shift delay lines, enabled or not
+        # shift delay lines of live channels, count their loads
         if p0 is not None:
             for lane in (0, 1):
-                line_ = self.delay[2 * p0.slot + lane]
-                line_[1] = line_[0]
-                line_[0] = p0.data[lane]
+                channel = 2 * p0.slot + lane
+                if p0.live[lane]:
+                    line_ = self.delay[channel]
+                    line_[1] = line_[0]
+                    line_[0] = p0.data[lane]
+                    self.line_count[channel] = min(2, self.line_count[channel] + 1)
+                    self.unsure[channel] = max(0, self.unsure[channel] - 1)
+                else:
+                    self.line_count[channel] = 0
+                    self.unsure[channel] = 0
+                if p0.doubtful[lane]:
+                    self.unsure[channel] = 2
 
         # copy pending sets at a chirp, then the enables
         if chirp_copy:
@@ -442,7 +483,7 @@ class Core:
                     self.active[channel] = unpack_set(word)
                     self.pending[channel] = 0
                     self.generation[channel] ^= 1
-            self.active_en = self.chan_en
+            self.active_en = p0.chan_en
             self.note("copy")
 
         # write shadows from the coefficient bus after the copy
@@ -469,6 +510,9 @@ class Core:
         if finished is not None:
             self.pending_events |= IRQ_DUMP_DONE
             self.last_dump = finished
+        if self.fill_events:
+            self.zero_fill |= self.fill_events
+            self.fill_events = 0
         if self.pending_events:
             self.irq_status |= self.pending_events
             for bit in range(4):
@@ -544,6 +588,24 @@ class Core:
             self.note("counted")
         return round_
 
+    # liveness of a sample in its port cycle
+
+    def mark_live(self, sample):
+        """Decide which lanes of a sample accepted now load their delay line."""
+        doubtful = self.doubtful_channels(sample.cycle)
+        if sample.first and sample.chirp:
+            # Slot 0 of a chirp round is live by the CHAN_EN that this chirp
+            # takes, which also becomes ACTIVE_EN at the copy.
+            sample.chan_en = self.chan_en
+            live = self.chan_en
+        else:
+            live = self.chan_en | self.active_en
+            doubtful &= ~self.active_en
+        for lane in (0, 1):
+            channel = 2 * sample.slot + lane
+            sample.live[lane] = (live >> channel) & 1
+            sample.doubtful[lane] = (doubtful >> channel) & 1
+
     # datapath of one sample at P0
 
     def operands(self, sample):
@@ -557,20 +619,26 @@ class Core:
             else:
                 coefficients = self.active[channel]
                 generation = self.generation[channel]
-            enables = self.chan_en if bypass else self.active_en
+            enables = sample.chan_en if bypass else self.active_en
             enable = (enables >> channel) & 1
             sample.generation[lane] = generation
             sample.enable[lane] = enable
             if enable:
+                check(not self.unsure[channel],
+                      f"channel {channel} filters the sample of cycle {sample.cycle} with a "
+                      f"delay line that depends on where a CHAN_EN write lands")
+                count = self.line_count[channel]
                 previous, before = self.delay[channel]
-                h1, h2 = coefficients[2], coefficients[3]
-                if previous is None:
-                    check(h1 == 0 and h2 == 0,
-                          f"channel {channel} uses an undefined delay line")
+                check((count < 1 or previous is not None) and (count < 2 or before is not None),
+                      f"channel {channel} counts an undefined delay line")
+                # Zero fill: mask the taps' operands that the line has not loaded.
+                if count < 1:
                     previous = (0, 0)
-                if before is None:
-                    check(h2 == 0, f"channel {channel} uses an undefined delay line")
+                if count < 2:
                     before = (0, 0)
+                    sample.fill[lane] = 1
+                    self.fill_events |= 1 << channel
+                    self.note(f"fill{channel}")
                 sample.output[lane] = correct(coefficients, sample.data[lane],
                                               previous, before)
         self.in_flight[sample.cycle + LATENCY] = sample
@@ -597,7 +665,7 @@ class Core:
             if round_.number == 0:
                 for index in range(6):
                     sums[index] = terms[index]
-                seen[0] = seen[1] = 0
+                seen[0] = seen[1] = seen[3] = 0
                 seen[2] = 1
             else:
                 for index in range(6):
@@ -605,9 +673,11 @@ class Core:
             seen[generation] = 1
             if not sample.enable[lane]:
                 seen[2] = 0
+            if sample.fill[lane]:
+                seen[3] = 1
             if round_.number == ROUNDS_PER_DUMP - 1:
                 en_all = seen[2]
-                mixed = 1 if (seen[generation ^ 1] or not en_all) else 0
+                mixed = 1 if (seen[generation ^ 1] or not en_all or seen[3]) else 0
                 word = make_record(sums, generation, mixed, en_all, round_.dump)
                 self.record_queue.setdefault(sample.cycle + 11, []).append(
                     (channel, round_.dump % HISTORY_SLOTS, sample.slot, word))
diff --git a/model/selftest.py b/model/selftest.py
index cc4b704..205bb91 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -3,7 +3,8 @@
 import sys
 
 from . import code
-from .core import CODE_LAG, CTRL, STATUS, Core, make_record, split_record
+from .core import (CHAN_EN, CODE_LAG, CTRL, ID, STATUS, ZERO_FILL, Core, make_record,
+                   split_record)
 from .estimator import (PROGRAM_ROM, Estimator, cordic_divide, cordic_rotate,
                         cordic_vector, mac, narrow, table_index)
 from .datapath import IDENTITY_SET, complex_gain, filter_tap, pack_set, unpack_set
@@ -146,10 +147,64 @@ def delay_line():
         drive_round(core, data=(100 * index + 1, -100 * index - 1, 7, 7))
     for _ in range(8):
         core.step(None)
-    expect("disabled channel 6 loads every sample", core.delay[6], [(201, -201), (101, -101)])
+    expect("channel 6, neither active nor enabled, loads nothing", core.delay[6], [None, None])
+    expect("counts of channels 6 and 7", core.line_count[6:8], [0, 2])
     last = [sample for sample in core.cx if sample.slot == 3][-1]
     expect("disabled channel 6 gives zero, channel 7 passes", last.output, [(0, 0), (7, 7)])
 
+    # enable channel 6 one round before a chirp, with taps 64, 128, 64
+    core.apply_write(ZERO_FILL, core.all_channels)
+    core.apply_write(CHAN_EN, core.all_channels)
+    drive_round(core, data=(1000, 0, 7, 7))
+    expect("an enabled channel 6 loads before it is active", core.line_count[6], 1)
+    taps = pack_set(0, 64, 128, 64, 1024, 0)
+    core.shadow[6] = taps
+    core.pending[6] = 1
+    for slot in range(core.slots):
+        core.step((1, 1 if slot == 0 else 0, 1 if slot == 0 else 0, 2000, 0, 7, 7))
+    for _ in range(10):
+        core.step(None)
+    outputs = [sample for sample in core.cx if sample.slot == 3][-2:]
+    expect("x2 taken as zero at count 1", outputs[1].output[0], (filter_tap(64, 128, 64, 2000, 1000, 0), 0))
+    expect("fill bit of that sample", outputs[1].fill, [1, 0])
+    expect("the round before the chirp was disabled", outputs[0].output[0], (0, 0))
+    expect("ZERO_FILL shows channel 6", core.read_value(ZERO_FILL), 1 << 6)
+    drive_round(core, data=(3000, 0, 7, 7))
+    for _ in range(10):
+        core.step(None)
+    last = [sample for sample in core.cx if sample.slot == 3][-1]
+    expect("count 2 uses both samples", last.output[0], (filter_tap(64, 128, 64, 3000, 2000, 1000), 0))
+    expect("no fill bit at count 2", last.fill, [0, 0])
+
+
+def zero_fill():
+    print("zero fill register")
+    core = Core(14)
+    expect("ID revision 02", core.read_value(ID), 0xCA1B020E)
+    expect("ZERO_FILL after reset", core.read_value(ZERO_FILL), 0)
+    drive_round(core)
+    drive_round(core)
+    for _ in range(3):
+        core.step(None)
+    expect("every enabled channel fills after a reset", core.read_value(ZERO_FILL), 0x3FFF)
+    core.apply_write(ZERO_FILL, 0xFFFF_00F0)
+    expect("W1C clears the written bits", core.read_value(ZERO_FILL), 0x3F0F)
+
+    # A fill event and a W1C landing in the same cycle: the event wins.
+    core = Core(14)
+    core.schedule_write(2, ZERO_FILL, 0x3)
+    drive_round(core)
+    core.step(None)
+    expect("slot 0 fills in the cycle a W1C lands", core.read_value(ZERO_FILL), 0x3FFF)
+    drive_round(core)
+    for _ in range(3):
+        core.step(None)
+    core.apply_write(ZERO_FILL, 0x3FFF)
+    drive_round(core)
+    for _ in range(3):
+        core.step(None)
+    expect("no fill at count 2", core.read_value(ZERO_FILL), 0)
+
 
 def dump_numbers():
     print("dump numbers")
@@ -235,6 +290,7 @@ def main():
     record()
     settling()
     delay_line()
+    zero_fill()
     dump_numbers()
     estimator_arithmetic()
     program_timing()
