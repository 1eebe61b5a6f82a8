diff --git a/model/builder.py b/model/builder.py
index df76c72..ccfdf64 100644
--- a/model/builder.py
+++ b/model/builder.py
@@ -4,8 +4,9 @@ import bisect
 
 from . import code
 from .channels import TAPS
-from .core import (COEF_STAGE, CHAN_EN, CODE_LAG, CTRL, ERROR, IRQ_STATUS,
-                   READ_ONLY, STATUS, TABLE_BASE, ZERO_FILL, Core, check, region)
+from .core import (COEF_STAGE, CHAN_EN, CODE_LAG, CTRL, ERROR, IRQ_BITS, IRQ_ENABLE,
+                   IRQ_STATUS, READ_ONLY, STATUS, TABLE_BASE, ZERO_FILL, Core, check,
+                   region)
 
 WRITE = 0x01
 READ = 0x02
@@ -19,6 +20,7 @@ WRITE_EITHER = 0x09
 READ_EITHER = 0x0A
 END = 0x0C
 SERVED_CUT = 0x0D
+IRQ_LEVEL = 0x0E
 RESETS = (CORE_RESET, FABRIC_RESET, BOTH_RESETS, SERVED_CUT)
 
 # A bus access lands in the core somewhere in [C + EARLIEST, C + LATEST].
@@ -29,6 +31,9 @@ LATEST = 100
 # a result.
 MARGIN = 16
 SPACING = 150
+# irq shows IRQ_STATUS & IRQ_ENABLE through a clk register, the two-flop synchronizer
+# and an hclk register, so its level is demanded from this many cycles before the op.
+IRQ_LEAD = 32
 
 
 class Op:
@@ -268,6 +273,13 @@ class Builder:
     def read_either(self, address, mask=0xFFFFFFFF, at=None):
         return self.read(address, mask, at, READ_EITHER)
 
+    def irq(self, at=None):
+        """Check the level of irq, which IRQ_STATUS & IRQ_ENABLE must hold around the op."""
+        c = self._claim(IRQ_LEVEL, at)
+        op = Op(c, IRQ_LEVEL)
+        self.ops.append(op)
+        return op
+
     def core_reset(self, length, at=None):
         c = self._claim(CORE_RESET, at)
         check(not self.core.landings, "a bus write is still in flight")
@@ -411,6 +423,30 @@ class Builder:
         if op.kind in (CUT_WRITE, WRITE_EITHER):
             before = op.holder.get("before")
             check(before == op.data, f"{name}: write at {op.cycle} is not harmless")
+            return
+        if op.kind == IRQ_LEVEL:
+            self.settle_irq(op)
+
+    def settle_irq(self, op):
+        name = self.name
+        c = op.cycle
+        changes = self.events("irq_line", c - IRQ_LEAD, c + MARGIN)
+        check(not changes, f"{name}: irq checked at {c} changes at {changes[:3]}")
+
+        # Keep free writes of the interrupt registers and fabric resets out of the window,
+        # since the RTL may land a write anywhere in its window and a fabric reset holds
+        # irq low until its synchronizer has released.
+        for other in self.ops:
+            if other.kind == WRITE and other.landing is None \
+                    and other.address in (IRQ_STATUS, IRQ_ENABLE):
+                check(other.cycle + LATEST + MARGIN < c - IRQ_LEAD
+                      or other.cycle + EARLIEST - MARGIN > c + MARGIN,
+                      f"{name}: irq checked at {c} meets the write at {other.cycle}")
+            if other.kind in (FABRIC_RESET, BOTH_RESETS):
+                length = other.data if other.kind == FABRIC_RESET else other.mask
+                check(not other.cycle <= c <= other.cycle + 4 * length + IRQ_LEAD + MARGIN,
+                      f"{name}: irq checked at {c} after the fabric reset at {other.cycle}")
+        op.data = self.core.irq_level(c)
 
     def check_write(self, op):
         name = self.name
@@ -455,11 +491,11 @@ class Builder:
             none("reference")
         elif address == COEF_STAGE:
             none("copy")
-        elif address == IRQ_STATUS:
-            for bit in range(4):
+        elif address == IRQ_STATUS and op.landing is None:
+            for bit in range(IRQ_BITS):
                 if op.data >> bit & 1:
                     none(f"irq{bit}", first - 1, last)
-        elif address == ZERO_FILL:
+        elif address == ZERO_FILL and op.landing is None:
             for channel in range(self.channels):
                 if op.data >> channel & 1:
                     none(f"fill{channel}", first - 1, last)
diff --git a/model/casefile.py b/model/casefile.py
index 148eab6..7111f10 100644
--- a/model/casefile.py
+++ b/model/casefile.py
@@ -58,7 +58,7 @@ def render_case(builder):
         "expect_cx.hex": lines(cx, 25),
         "expect_pn.hex": lines(pn, 9),
     }
-    if any(op.landing is not None for op in builder.ops):
+    if any(op.landing is not None and op.address == CHAN_EN for op in builder.ops):
         files["landings.txt"] = landings(builder)
     return files
 
diff --git a/model/cases.py b/model/cases.py
index 899b50e..193cebf 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -8,7 +8,7 @@ import sys
 import time
 
 from . import core as regs
-from .builder import LATEST, MARGIN, SPACING, WRITE, Builder
+from .builder import IRQ_LEAD, LATEST, MARGIN, SPACING, WRITE, Builder
 from .casefile import FILES, offset_name, render_case, write_case
 from .channels import Channel, cos_sin
 from .core import ROUNDS_PER_DUMP, ModelError, check, split_record
@@ -1142,6 +1142,151 @@ def case_enable_sweep(context):
     return builder
 
 
+# fill_irq
+
+
+def read_irq(builder, status, filled):
+    """Read IRQ_STATUS and ZERO_FILL, which must hold the given values, and check irq."""
+    name = builder.name
+    core = builder.core
+    check(core.irq_status == status,
+          f"{name}: IRQ_STATUS is {core.irq_status:#04x}, not {status:#04x}")
+    check(core.zero_fill == filled,
+          f"{name}: ZERO_FILL is {core.zero_fill:#06x}, not {filled:#06x}")
+    builder.later(lambda: builder.read(regs.IRQ_STATUS))
+    builder.later(lambda: builder.read(regs.ZERO_FILL))
+    builder.later(lambda: builder.irq())
+    stream_while(builder, lambda: builder.backlog)
+
+
+def write_irq(builder, address, data):
+    """Write a register while the stream runs, read it back and check irq."""
+    builder.later(lambda: builder.write(address, data))
+    builder.later(lambda: builder.read(address))
+    builder.later(lambda: builder.irq())
+    stream_while(builder, lambda: builder.backlog)
+
+
+def fill_step(builder, channel, address, data, late):
+    """Give a channel one fill mark and land a W1C write of address exactly in the
+    cycle of that mark, or late cycles after it. Return the mark's cycle."""
+    name = builder.name
+    core = builder.core
+    slots = builder.slots
+    every = core.all_channels
+
+    # disable the channel, then set it in CHAN_EN in a pause
+    chirp_in(builder, every & ~bits(channel))
+    quiet_write(builder, regs.CHAN_EN, every)
+
+    # start the W1C on an hclk edge line, so that it lands SWEEP_DELAY cycles later
+    at = max(builder.cycle + MARGIN, builder.next_op)
+    at += (SWEEP_PHASE - at) % 4
+    landing = at + SWEEP_DELAY
+    builder.write(address, data, at=at, landing=landing)
+
+    # The channel loads one sample in the round before the chirp, so its sample in the
+    # chirp round is filtered with x2 as zero. Its mark sets the registers at the end of
+    # the sample's P1 cycle, which is the cycle before the landing when late is 0.
+    mark = landing - 1 - late
+    chirp = mark - 2 - channel // 2
+    builder.idle_until(chirp - slots)
+    builder.round()
+    builder.round(1)
+    stream_rounds(builder, 2)
+    marks = [cycle for other in range(builder.channels)
+             for cycle in builder.events(f"fill{other}", chirp - slots, builder.cycle)]
+    check(marks == [mark], f"{name}: fill marks {marks} around the chirp at {chirp}, not [{mark}]")
+    when = "in the cycle of" if late == 0 else f"{late} cycle after"
+    builder.progress(f"  {name}: write of {address:#06x} takes effect {when} the fill mark of "
+                     f"channel {channel}, cycle {mark}")
+    return mark
+
+
+def case_fill_irq(context):
+    builder = context.builder("fill_irq")
+    name = builder.name
+    channels = context.channels
+    core = builder.core
+    every = core.all_channels
+    targets = (5, channels - 6, 0, channels - 1)
+    builder.sources = [Pattern("random", context.seed * 100 + channel)
+                       for channel in range(channels)]
+
+    # read the map revision and the interrupt registers at reset
+    builder.idle(32)
+    for address in (regs.ID, regs.IRQ_STATUS, regs.IRQ_ENABLE):
+        builder.later(lambda address=address: builder.read(address))
+    builder.settle_bus()
+
+    # give the targets taps that show x1 and x2, fill every channel after the reset
+    stage_all(builder, FILL_TAPS, targets)
+    stream_settled(builder)
+    builder.round(1)
+    stream_rounds(builder, 2)
+    read_irq(builder, regs.IRQ_ZERO_FILL, every)
+
+    # enable bit 4 alone while it is set, then clear ZERO_FILL, which keeps it
+    write_irq(builder, regs.IRQ_ENABLE, 0xFFFF_FFF0)
+    check(core.irq_level(builder.cycle), f"{name}: irq low with bit 4 enabled and set")
+    builder.later(lambda: builder.write(regs.ZERO_FILL, every))
+    stream_settled(builder)
+    read_irq(builder, regs.IRQ_ZERO_FILL, 0)
+
+    # clear bit 4 in the cycle of a fill mark, which wins, then in the cycle after
+    fill_step(builder, targets[0], regs.IRQ_STATUS, regs.IRQ_ZERO_FILL, 0)
+    read_irq(builder, regs.IRQ_ZERO_FILL, bits(targets[0]))
+    fill_step(builder, targets[1], regs.IRQ_STATUS, 0xFFFF_FFFF, 1)
+    read_irq(builder, 0, bits(*targets[:2]))
+    builder.later(lambda: builder.write(regs.ZERO_FILL, every))
+    stream_settled(builder)
+    read_irq(builder, 0, 0)
+
+    # clear ZERO_FILL in the cycle of a fill mark, which sets bit 4 and keeps its own bit
+    fill_step(builder, targets[2], regs.ZERO_FILL, bits(targets[2]), 0)
+    read_irq(builder, regs.IRQ_ZERO_FILL, bits(targets[2]))
+    builder.later(lambda: builder.write(regs.ZERO_FILL, every))
+    stream_settled(builder)
+    read_irq(builder, regs.IRQ_ZERO_FILL, 0)
+
+    # clear bit 4 away from fill marks, then ZERO_FILL in the cycle after a mark
+    builder.later(lambda: builder.write(regs.IRQ_STATUS, regs.IRQ_ZERO_FILL))
+    stream_settled(builder)
+    read_irq(builder, 0, 0)
+    fill_step(builder, targets[3], regs.ZERO_FILL, every, 1)
+    read_irq(builder, regs.IRQ_ZERO_FILL, 0)
+
+    # take bit 4 off irq with the other enables on, then enable all five
+    write_irq(builder, regs.IRQ_ENABLE, 0xF)
+    check(not core.irq_level(builder.cycle), f"{name}: irq high with bit 4 disabled")
+    write_irq(builder, regs.IRQ_ENABLE, 0x1F)
+
+    # reset the fabric alone while bit 4 is set and enabled
+    builder.settle_bus()
+    wait_bus(builder)
+    start = builder.fabric_reset(6)
+    stream_while(builder, lambda: builder.cycle < start + 4 * 6 + IRQ_LEAD + MARGIN)
+    for address in (regs.IRQ_ENABLE, regs.ID):
+        builder.later(lambda address=address: builder.read(address))
+    read_irq(builder, regs.IRQ_ZERO_FILL, 0)
+
+    # reset the core alone while bit 4 is set and enabled, with the stream stopped
+    builder.streaming = False
+    builder.settle_bus()
+    wait_bus(builder)
+    start = builder.core_reset(40)
+    builder.idle_until(start + 40 + 4)
+    builder.later(lambda: builder.read(regs.IRQ_ENABLE))
+    read_irq(builder, 0, 0)
+
+    # fill every channel again, which sets bit 4 with its enable cleared
+    builder.streaming = True
+    stream_rounds(builder, 3)
+    read_irq(builder, regs.IRQ_ZERO_FILL, every)
+    builder.finish()
+    return builder
+
+
 # gaps
 
 
@@ -1811,6 +1956,7 @@ CASES = {
     "reset_both": (case_reset_both, (21, 15), False),
     "history": (case_history, (25,), False),
     "enable_sweep": (case_enable_sweep, (26,), False),
+    "fill_irq": (case_fill_irq, (27,), False),
 }
 
 
@@ -1840,6 +1986,8 @@ def build(name, channels, landing, out, progress):
 FIXED_LANDINGS = {
     "enable_sweep": "its CHAN_EN writes land in exactly the cycles around a chirp that the "
                     "RTL gives them, which make landing-check measures",
+    "fill_irq": "its W1C writes land in exactly the cycle of a fill mark or the one after, "
+                "with the delay that make landing-check measures",
 }
 
 
diff --git a/model/core.py b/model/core.py
index 777e196..70e3071 100644
--- a/model/core.py
+++ b/model/core.py
@@ -42,6 +42,9 @@ IRQ_DUMP_DONE = 1
 IRQ_UPDATE_DONE = 2
 IRQ_OVERRUN = 4
 IRQ_CLAMP = 8
+IRQ_ZERO_FILL = 16
+IRQ_BITS = 5
+REVISION = 0x03
 
 OKAY = "okay"
 ERROR = "error"
@@ -132,6 +135,7 @@ class Core:
         self.shadow_writes = {}
         self.enable_windows = []
         self.staged = []
+        self.irq_changes = [(0, 0)]
         self.reset_control()
         if estimator is not None:
             estimator.attach(self)
@@ -169,6 +173,7 @@ class Core:
         self.coef_set1 = 0
         self.last_dump = 0
         self.zero_fill = 0
+        self.fill_marks = 0
         self.fill_events = 0
 
         # delay line counts, and how many loads until a count no longer
@@ -243,7 +248,7 @@ class Core:
         if kind == "register":
             update_cycles, meas_count, pred_count = self.counters()
             values = {
-                ID: (0xCA1B << 16) | (0x02 << 8) | self.channels,
+                ID: (0xCA1B << 16) | (REVISION << 8) | self.channels,
                 CTRL: self.ctrl,
                 CHAN_EN: self.chan_en,
                 CODE_LAG: self.code_lag,
@@ -307,11 +312,11 @@ class Core:
             elif address == CODE_LAG:
                 self.code_lag = data & 0xFF
             elif address == IRQ_STATUS:
-                self.irq_status &= ~data & 0xF
+                self.irq_status &= ~data & 0x1F
             elif address == ZERO_FILL:
                 self.zero_fill &= ~data & self.all_channels
             elif address == IRQ_ENABLE:
-                self.irq_enable = data & 0xF
+                self.irq_enable = data & 0x1F
             elif address == COEF_SET0:
                 self.coef_set0 = data & 0xFFFFFFFF
             elif address == COEF_SET1:
@@ -510,12 +515,19 @@ class Core:
         if finished is not None:
             self.pending_events |= IRQ_DUMP_DONE
             self.last_dump = finished
+        # Set ZERO_FILL and IRQ_STATUS bit 4 at the end of a marked sample's P1 cycle,
+        # one cycle after its operands are taken here.
         if self.fill_events:
             self.zero_fill |= self.fill_events
-            self.fill_events = 0
+            self.pending_events |= IRQ_ZERO_FILL
+            for channel in range(self.channels):
+                if self.fill_events >> channel & 1:
+                    self.note(f"fill{channel}")
+        self.fill_events = self.fill_marks
+        self.fill_marks = 0
         if self.pending_events:
             self.irq_status |= self.pending_events
-            for bit in range(4):
+            for bit in range(IRQ_BITS):
                 if self.pending_events >> bit & 1:
                     self.note(f"irq{bit}")
         if self.estimator is not None:
@@ -541,8 +553,25 @@ class Core:
 
         if in_reset:
             self.core_reset(p0)
+        self.follow_irq(c + 1)
         self.cycle = c + 1
 
+    def follow_irq(self, cycle):
+        """Log the cycles from which IRQ_STATUS & IRQ_ENABLE turns nonzero or zero."""
+        level = 1 if self.irq_status & self.irq_enable else 0
+        if level != self.irq_changes[-1][1]:
+            self.irq_changes.append((cycle, level))
+            self.note("irq_line", cycle)
+
+    def irq_level(self, cycle):
+        """Return whether IRQ_STATUS & IRQ_ENABLE is nonzero in cycle."""
+        level = 0
+        for start, value in self.irq_changes:
+            if start > cycle:
+                break
+            level = value
+        return level
+
     def core_reset(self, p0):
         check(not self.landings, "a bus write is in flight at a core reset")
         check(self.estimator is None or not self.estimator.busy,
@@ -637,8 +666,7 @@ class Core:
                 if count < 2:
                     before = (0, 0)
                     sample.fill[lane] = 1
-                    self.fill_events |= 1 << channel
-                    self.note(f"fill{channel}")
+                    self.fill_marks |= 1 << channel
                 sample.output[lane] = correct(coefficients, sample.data[lane],
                                               previous, before)
         self.in_flight[sample.cycle + LATENCY] = sample
diff --git a/model/selftest.py b/model/selftest.py
index 205bb91..0e0d8c0 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -3,8 +3,8 @@
 import sys
 
 from . import code
-from .core import (CHAN_EN, CODE_LAG, CTRL, ID, STATUS, ZERO_FILL, Core, make_record,
-                   split_record)
+from .core import (CHAN_EN, CODE_LAG, CTRL, ID, IRQ_ENABLE, IRQ_STATUS, STATUS, ZERO_FILL,
+                   Core, make_record, split_record)
 from .estimator import (PROGRAM_ROM, Estimator, cordic_divide, cordic_rotate,
                         cordic_vector, mac, narrow, table_index)
 from .datapath import IDENTITY_SET, complex_gain, filter_tap, pack_set, unpack_set
@@ -180,7 +180,7 @@ def delay_line():
 def zero_fill():
     print("zero fill register")
     core = Core(14)
-    expect("ID revision 02", core.read_value(ID), 0xCA1B020E)
+    expect("ID revision 03", core.read_value(ID), 0xCA1B030E)
     expect("ZERO_FILL after reset", core.read_value(ZERO_FILL), 0)
     drive_round(core)
     drive_round(core)
@@ -192,9 +192,10 @@ def zero_fill():
 
     # A fill event and a W1C landing in the same cycle: the event wins.
     core = Core(14)
-    core.schedule_write(2, ZERO_FILL, 0x3)
+    core.schedule_write(3, ZERO_FILL, 0x3)
     drive_round(core)
-    core.step(None)
+    for _ in range(2):
+        core.step(None)
     expect("slot 0 fills in the cycle a W1C lands", core.read_value(ZERO_FILL), 0x3FFF)
     drive_round(core)
     for _ in range(3):
@@ -206,6 +207,42 @@ def zero_fill():
     expect("no fill at count 2", core.read_value(ZERO_FILL), 0)
 
 
+def fill_interrupt():
+    print("zero-fill interrupt")
+    core = Core(14)
+    core.apply_write(IRQ_ENABLE, 0xFFFF_FFF0)
+    expect("IRQ_ENABLE bit 4 alone", core.read_value(IRQ_ENABLE), 0x10)
+    drive_round(core)
+    expect("the first fill sets bit 4", core.read_value(IRQ_STATUS), 0x10)
+    expect("and irq with it", core.irq_level(core.cycle), 1)
+    core.apply_write(ZERO_FILL, 0x3FFF)
+    expect("a ZERO_FILL clear keeps bit 4", core.read_value(IRQ_STATUS), 0x10)
+    for _ in range(3):
+        core.step(None)
+    core.apply_write(IRQ_STATUS, 0x10)
+    expect("W1C without a fill clears bit 4", core.read_value(IRQ_STATUS), 0)
+    core.step(None)
+    expect("irq level at the next cycle", core.irq_level(core.cycle), 0)
+
+    # A fill event and a W1C of bit 4 landing in the same cycle: the event wins.
+    core = Core(14)
+    core.apply_write(IRQ_ENABLE, 0x10)
+    core.schedule_write(3, IRQ_STATUS, 0x10)
+    core.step((1, 1, 0, 0, 0, 0, 0))
+    for _ in range(2):
+        core.step(None)
+    expect("bit 4 set in the cycle its W1C lands", core.read_value(IRQ_STATUS), 0x10)
+    core.step((1, 0, 0, 0, 0, 0, 0))
+    core.schedule_write(7, IRQ_STATUS, 0x10)
+    for _ in range(4):
+        core.step(None)
+    expect("a W1C in the cycle after the mark clears it", core.read_value(IRQ_STATUS), 0)
+    core.step(None, in_reset=True)
+    expect("a core reset clears bit 4 and its enable",
+           (core.read_value(IRQ_STATUS), core.read_value(IRQ_ENABLE)), (0, 0))
+    expect("irq with them", core.irq_level(core.cycle), 0)
+
+
 def dump_numbers():
     print("dump numbers")
     core = Core(16)
@@ -291,6 +328,7 @@ def main():
     settling()
     delay_line()
     zero_fill()
+    fill_interrupt()
     dump_numbers()
     estimator_arithmetic()
     program_timing()
