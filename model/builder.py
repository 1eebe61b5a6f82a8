"""Case builder driving the core model"""

import bisect

from . import code
from .channels import TAPS
from .core import (COEF_STAGE, CHAN_EN, CODE_LAG, CTRL, ERROR, IRQ_BITS, IRQ_ENABLE,
                   IRQ_STATUS, READ_ONLY, STATUS, TABLE_BASE, ZERO_FILL, Core, check,
                   region)

WRITE = 0x01
READ = 0x02
WRITE_ERROR = 0x03
READ_ERROR = 0x04
CORE_RESET = 0x05
FABRIC_RESET = 0x06
BOTH_RESETS = 0x07
CUT_WRITE = 0x08
WRITE_EITHER = 0x09
READ_EITHER = 0x0A
END = 0x0C
SERVED_CUT = 0x0D
IRQ_LEVEL = 0x0E
RESETS = (CORE_RESET, FABRIC_RESET, BOTH_RESETS, SERVED_CUT)

# A bus access lands in the core somewhere in [C + EARLIEST, C + LATEST].
EARLIEST = 4
LATEST = 100
# Stability is demanded a little beyond that window so that a unit that
# registers a status or event a few cycles later than the model cannot flip
# a result.
MARGIN = 16
SPACING = 150
# irq shows IRQ_STATUS & IRQ_ENABLE through a clk register, the two-flop synchronizer
# and an hclk register, so its level is demanded from this many cycles before the op.
IRQ_LEAD = 32
# CHAN_EN and ZERO_FILL have room for 16 channels
CHANNEL_BITS = 0xFFFF


class Op:
    __slots__ = ("cycle", "kind", "address", "data", "mask", "holder",
                 "watch", "parked_watch", "stable", "landing", "taken")

    def __init__(self, cycle, kind, address=0, data=0, mask=0):
        self.cycle = cycle
        self.kind = kind
        self.address = address
        self.data = data
        self.mask = mask
        self.holder = None
        self.watch = None
        self.parked_watch = None
        self.stable = False
        self.landing = None
        self.taken = None


class Builder:
    def __init__(self, name, channels=16, estimator=None, landing=EARLIEST):
        check(EARLIEST <= landing <= LATEST, "landing outside its window")
        self.name = name
        self.channels = channels
        self.slots = channels // 2
        self.core = Core(channels, estimator)
        self.landing = landing
        self.lines = []
        self.ops = []
        self.next_op = 0
        self.quiet_until = -1
        self.reset_first = -1
        self.reset_last = -2
        self.sources = None
        self.lag = 0
        self.chips = []
        self.lfsr = code.SEED
        self.code_round = -1
        self.chip_log = []
        self.chip_cycles = []
        self.loop_delay = None
        self.code_stopped = None
        self.update_cycles = 0
        self.window = (0, 0)
        self.progress = None
        self.backlog = []
        self.chirp_rule = None
        self.streaming = True
        self.part_start = 0
        self.fill_start = 0
        self.short_start = 0
        self.round_base = 0
        self.counted_base = 0
        self.dump_base = 0
        self.chip_base = 0

    @property
    def cycle(self):
        return len(self.lines)

    # stimulus

    def tick(self, valid=0, first=0, chirp=0, data=((0, 0), (0, 0))):
        c = self.cycle
        in_reset = self.reset_first <= c <= self.reset_last
        (i0, q0), (i1, q1) = data
        if valid:
            self.core.step((1, first, chirp, i0, q0, i1, q1), in_reset)
        else:
            self.core.step(None, in_reset)
        word = (valid << 66) | (first << 65) | (chirp << 64)
        word |= (i0 & 0xFFFF) << 48 | (q0 & 0xFFFF) << 32
        word |= (i1 & 0xFFFF) << 16 | (q1 & 0xFFFF)
        self.lines.append(word)
        if self.backlog and self.cycle + MARGIN >= self.next_op \
                and self.cycle + MARGIN > self.quiet_until:
            action = self.backlog.pop(0)
            action()
        if self.progress is not None and c % 20000 == 0 and c:
            self.progress(f"  {self.name}: cycle {c}")

    def idle(self, count):
        for _ in range(count):
            self.tick()

    def idle_until(self, cycle):
        while self.cycle < cycle:
            self.tick()

    def chip_shown(self, cycle):
        """Return the chip that pn_chip showed in cycle, None before the first."""
        position = bisect.bisect_right(self.chip_cycles, cycle, self.chip_base)
        return self.chip_log[position - 1][1] if position > self.chip_base else None

    def round_data(self):
        """Return the per-slot lane data of the round that starts now.

        With a loop delay, each tap carries the chip that pn_chip showed that
        many cycles before the round, so a pause holds the chip as the front
        end does. Otherwise tap m carries the chip of round m of the code.
        """
        sources = self.sources
        index = self.code_round
        seen = None
        if self.loop_delay is not None:
            seen = [self.chip_shown(self.cycle + 1 - self.loop_delay - tap * self.slots)
                    for tap in TAPS]
        values = []
        for channel in range(self.channels):
            if sources is None:
                values.append((0, 0))
            elif seen is not None:
                values.append(sources[channel].sample_seen(seen, index))
            else:
                values.append(sources[channel].sample(self.chips, index, self.lag))
        return [(values[2 * s], values[2 * s + 1]) for s in range(self.slots)]

    def start_round(self):
        """Track the chip of a round that starts in the current cycle."""
        if self.code_stopped is not None and self.cycle >= self.code_stopped:
            self.lfsr = code.SEED
            self.chips = []
            self.code_stopped = None
        if self.core.code_en and not (self.reset_first <= self.cycle <= self.reset_last):
            self.lfsr, chip = code.step(self.lfsr)
            self.chips.append(chip)
            self.chip_log.append((self.cycle + 1, chip))
            self.chip_cycles.append(self.cycle + 1)
            self.code_round = len(self.chips) - 1
        else:
            self.lfsr = code.SEED
            self.chips = []
            self.code_round = -1
        self.round_values = self.round_data()

    def drive_slots(self, start, stop, chirp=0, bubbles=()):
        """Drive slots start to stop - 1 of the current round."""
        for slot in range(start, stop):
            for _ in range(bubbles.count(slot) if bubbles else 0):
                self.tick()
            if slot == 0:
                self.start_round()
                self.tick(1, 1, chirp, self.round_values[0])
            else:
                self.tick(1, 0, 0, self.round_values[slot])

    def round(self, chirp=None, bubbles=()):
        if chirp is None:
            chirp = 1 if self.chirp_rule is not None and self.chirp_rule(self.round_count()) else 0
        self.drive_slots(0, self.slots, chirp, bubbles)

    def rounds(self, count):
        for _ in range(count):
            self.round()

    def round_count(self):
        return len(self.core.log.get("round", ())) - self.round_base

    def dump_rounds(self):
        """Return the number of rounds that the dumps of this part have counted so far."""
        return len(self.core.log.get("counted", ())) - self.counted_base

    def dumps(self):
        """Return (cycle, history slot) of every dump_done of this part."""
        return self.core.dumps[self.dump_base:]

    def begin_part(self):
        """Start the second part of a case, counting rounds, dumps and chips afresh."""
        log = self.core.log
        self.part_start = self.cycle
        self.round_base = len(log.get("round", ()))
        self.counted_base = len(log.get("counted", ()))
        self.dump_base = len(self.core.dumps)
        self.chip_base = len(self.chip_cycles)
        self.chirp_rule = None
        self.streaming = True
        self.loop_delay = None

    # bus operations

    def _claim(self, kind, at=None):
        # Place ops ahead of the model, so that a read window can open
        # before the op itself.
        c = self.cycle + MARGIN if at is None else at
        check(c >= self.cycle + MARGIN, f"{self.name}: op at {c} placed too late")
        check(c >= self.next_op, f"{self.name}: op at {c} before {self.next_op}")
        check(c > self.quiet_until, f"{self.name}: op at {c} inside a quiet window")
        check(not (self.reset_first - 2 <= c + LATEST and c <= self.reset_last + 2)
              or kind in (READ_EITHER, WRITE_EITHER),
              f"{self.name}: op at {c} meets a core reset")
        self.next_op = c + SPACING
        return c

    def write(self, address, data, at=None, landing=None):
        """Write data; with landing, the core holds it from exactly that cycle on."""
        c = self._claim(WRITE, at)

        # Set the bits of the channels that a smaller design lacks too, which it must ignore.
        if address in (CHAN_EN, ZERO_FILL):
            data |= CHANNEL_BITS & ~self.core.all_channels
        op = Op(c, WRITE, address, data & 0xFFFFFFFF)
        op.landing = landing
        check(landing is None or c + EARLIEST <= landing <= c + LATEST,
              f"{self.name}: write at {c} lands at {landing}, outside its window")
        if address == CTRL and not data & 1:
            self.code_stopped = c
        kind = region(address)
        if kind in ("unaligned", "unmapped", "history") or (
                kind == "register" and address in READ_ONLY):
            op.kind = WRITE_ERROR
        else:
            op.holder = {}
            self.core.schedule_write(c + self.landing if landing is None else landing,
                                     address, data, op.holder)
            if kind == "state" or address == COEF_STAGE:
                op.parked_watch = self.core.watch_read(STATUS, c + EARLIEST - MARGIN,
                                                       c + LATEST + MARGIN)
            if address == CHAN_EN and landing is None:
                self.core.watch_enables(c + EARLIEST - MARGIN, c + LATEST + MARGIN, data,
                                        op.holder)
        self.ops.append(op)
        return op

    def read(self, address, mask=0xFFFFFFFF, at=None, kind=READ, stable=False, taken=None):
        """Read address; with stable, check only the bits that hold over the window, and
        with taken, expect the word as it is in that cycle."""
        c = self._claim(kind, at)
        op = Op(c, kind, address, 0, mask)
        op.stable = stable
        op.taken = taken
        kind = region(address)
        if kind in ("unaligned", "unmapped"):
            op.kind = READ_ERROR
            op.mask = 0
        else:
            op.watch = self.core.watch_read(address, c + EARLIEST - MARGIN,
                                            c + LATEST + MARGIN)
            if kind == "state":
                op.parked_watch = self.core.watch_read(STATUS, c + EARLIEST - MARGIN,
                                                       c + LATEST + MARGIN)
        self.ops.append(op)
        return op

    def read_either(self, address, mask=0xFFFFFFFF, at=None):
        return self.read(address, mask, at, READ_EITHER)

    def irq(self, at=None):
        """Check the level of irq, which IRQ_STATUS & IRQ_ENABLE must hold around the op."""
        c = self._claim(IRQ_LEVEL, at)
        op = Op(c, IRQ_LEVEL)
        self.ops.append(op)
        return op

    def core_reset(self, length, at=None):
        c = self._claim(CORE_RESET, at)
        check(not self.core.landings, "a bus write is still in flight")
        self.ops.append(Op(c, CORE_RESET, 0, length))
        self.reset_first = c + 2
        self.reset_last = c + length + 1
        self.next_op = c + length
        self.code_stopped = c
        return c

    def fabric_reset(self, length):
        c = self._claim(FABRIC_RESET)
        self.ops.append(Op(c, FABRIC_RESET, 0, length))
        self.next_op = c + 4 * length
        return c

    def both_resets(self, core_length, fabric_length, at=None):
        c = self._claim(BOTH_RESETS, at)
        check(not self.core.landings, "a bus write is still in flight")
        self.ops.append(Op(c, BOTH_RESETS, 0, core_length, fabric_length))
        self.reset_first = c + 2
        self.reset_last = c + core_length + 1
        self.code_stopped = c
        self.next_op = max(c + core_length, c + 4 * fabric_length)
        return c

    def cut_write(self, address, data, offset, at=None):
        """Write data that the table holds already, cut by a fabric reset offset
        hclk cycles after its address phase, so that either outcome is right."""
        c = self._claim(CUT_WRITE, at)
        op = Op(c, CUT_WRITE, address, data, offset)
        op.holder = {}
        self.core.schedule_write(c + self.landing, address, data, op.holder)
        self.ops.append(op)
        return op

    def served_cut(self, address, data, offset, at=None, read=False):
        """Write data, or read, cut by a fabric reset offset hclk cycles after the
        address phase, late enough that the core has taken the transfer and must
        finish it. The next op may follow at once, since the bench starts it as
        soon as hresetn is high again. A read's data is dropped."""
        c = self._claim(SERVED_CUT, at)
        op = Op(c, SERVED_CUT, address, 0 if read else data & 0xFFFFFFFF,
                offset | (read << 16))
        op.holder = {}
        if read:
            op.holder["response"] = None
        else:
            self.core.schedule_write(c + self.landing, address, data, op.holder)
        self.ops.append(op)
        self.next_op = c + 1
        return op

    def later(self, action):
        """Queue an op that may go whenever the bus is free."""
        self.backlog.append(action)

    def drain(self):
        while self.backlog:
            self.tick()

    def settle_bus(self):
        """Idle until every op so far has surely landed and taken effect."""
        self.drain()
        last = max((op.cycle for op in self.ops), default=0)
        self.idle_until(max(last + LATEST + MARGIN + 1, self.quiet_until + 1))

    def quiet(self, cycles):
        """Keep other ops away from the last op for a while."""
        self.quiet_until = max(self.quiet_until, self.ops[-1].cycle + cycles)
        self.next_op = max(self.next_op, self.quiet_until + 1)

    # closing checks

    def events(self, name, first, last):
        cycles = self.core.log.get(name, [])
        low = bisect.bisect_left(cycles, first)
        return [cycle for cycle in cycles[low:] if cycle <= last]

    def finish(self, tail=SPACING + LATEST):
        """Run out the stimulus, settle every op and check landing freedom."""
        last_op = max((op.cycle for op in self.ops), default=0)
        self.idle_until(max(self.cycle, last_op + tail, self.quiet_until + 1))
        self.ops.append(Op(self.cycle - 1, END))
        for before, op in zip(self.ops, self.ops[1:]):
            follows_reset = before.kind in RESETS
            check(op.cycle - before.cycle >= SPACING or follows_reset or op.kind == END,
                  f"{self.name}: ops at {before.cycle} and {op.cycle} are too close")
        for op in self.ops:
            self.settle(op)
        self.check_chips()

    def settle(self, op):
        name = self.name
        if op.parked_watch is not None:
            values = {value for _, value in op.parked_watch["values"]}
            check(len({(value >> 1) & 1 for value in values}) == 1,
                  f"{name}: est_parked changes around the op at {op.cycle}")
        if op.kind in (READ, READ_EITHER):
            watch = op.watch
            first_value = watch["values"][0][1]
            if op.parked_watch is not None and not (op.parked_watch["value"] >> 1) & 1:
                check(op.kind == READ, f"{name}: state read either way")
                op.kind = READ_ERROR
                op.mask = 0
                op.data = 0
                return
            # Check only the response of a read under mask 0, of a word that may never be written
            if op.mask == 0:
                op.data = 0
                return
            check(first_value is not None, f"{name}: read of undefined {op.address:#06x} at {op.cycle}")
            if op.taken is not None:
                check(watch["first"] <= op.taken <= watch["last"],
                      f"{name}: read at {op.cycle} taken outside its window")
                value = [value for cycle, value in watch["values"] if cycle <= op.taken][-1]
                check(value is not None, f"{name}: read of undefined {op.address:#06x} at {op.taken}")
                op.data = value & 0xFFFFFFFF
                return
            if op.stable:
                for _, value in watch["values"]:
                    if value is not None:
                        op.mask &= ~(value ^ first_value)
                check(op.mask, f"{name}: no bit of {op.address:#06x} holds around {op.cycle}")
            for cycle, value in watch["values"]:
                check(value is not None and (value ^ first_value) & op.mask == 0,
                      f"{name}: read of {op.address:#06x} at {op.cycle} changes at {cycle}")
            op.data = first_value & 0xFFFFFFFF
            return
        if op.kind == WRITE:
            response = op.holder["response"]
            if response == ERROR:
                op.kind = WRITE_ERROR
                return
            self.check_write(op)
            return
        if op.kind in (CORE_RESET, BOTH_RESETS):
            # Keep round starts and records off the cycles around the fall of
            # rst_n, so that the case does not hang on which edge the reset
            # first acts.
            check(not self.events("round", op.cycle - 2, op.cycle + 2),
                  f"{name}: round start next to the reset at {op.cycle}")
            check(not self.events("record", op.cycle - 12, op.cycle + 4),
                  f"{name}: history write next to the reset at {op.cycle}")
            return
        if op.kind == SERVED_CUT:
            if op.mask >> 16:
                return
            check(op.holder["response"] != ERROR, f"{name}: served write at {op.cycle} refused")
            self.check_write(op)
            return
        if op.kind in (CUT_WRITE, WRITE_EITHER):
            before = op.holder.get("before")
            check(before == op.data, f"{name}: write at {op.cycle} is not harmless")
            return
        if op.kind == IRQ_LEVEL:
            self.settle_irq(op)

    def settle_irq(self, op):
        name = self.name
        c = op.cycle
        changes = self.events("irq_line", c - IRQ_LEAD, c + MARGIN)
        check(not changes, f"{name}: irq checked at {c} changes at {changes[:3]}")

        # Keep free writes of the interrupt registers and fabric resets out of the window,
        # since the RTL may land a write anywhere in its window and a fabric reset holds
        # irq low until its synchronizer has released.
        for other in self.ops:
            if other.kind == WRITE and other.landing is None \
                    and other.address in (IRQ_STATUS, IRQ_ENABLE):
                check(other.cycle + LATEST + MARGIN < c - IRQ_LEAD
                      or other.cycle + EARLIEST - MARGIN > c + MARGIN,
                      f"{name}: irq checked at {c} meets the write at {other.cycle}")
            if other.kind in (FABRIC_RESET, BOTH_RESETS):
                length = other.data if other.kind == FABRIC_RESET else other.mask
                check(not other.cycle <= c <= other.cycle + 4 * length + IRQ_LEAD + MARGIN,
                      f"{name}: irq checked at {c} after the fabric reset at {other.cycle}")
        op.data = self.core.irq_level(c)

    def check_write(self, op):
        name = self.name
        c = op.cycle
        first = c + EARLIEST - MARGIN
        last = c + LATEST + MARGIN
        address = op.address
        before = op.holder["before"]
        changed = (before ^ op.data) if before is not None else 0xFFFFFFFF

        def none(event, low=first, high=last):
            hits = self.events(event, low, high)
            check(not hits, f"{name}: write of {address:#06x} at {c} meets {event} at {hits[:3]}")

        if address == CTRL:
            if changed & 1:
                none("round")
                none("reference")
                if before & 1:
                    strobes = [entry for entry in self.core.pn if entry[0] < first]
                    check(not strobes or strobes[-1][1] == 0,
                          f"{name}: code_en falls at {c} while pn_chip is high")
            if changed & 2:
                none("round")
            if changed & 4:
                estimator = self.core.estimator
                span = estimator.settle_cycles() if estimator is not None else 0
                if op.data & 4:
                    check(op.holder["parked"], f"{name}: est_en rises at {c} while not parked")
                    none("dump_done", first, last + span)
                    none("swap", first, last + span)
                    later = [other.cycle for other in self.ops
                             if c < other.cycle <= last + span and other.kind != END]
                    check(not later, f"{name}: op at {later[:1]} while est_en settles from {c}")
                else:
                    check(not op.holder["busy"], f"{name}: est_en falls at {c} during a pass")
                    none("dump_done")
                    none("est_busy_edge")
        elif address == CHAN_EN and changed and op.landing is None:
            none("copy")
        elif address == CODE_LAG and changed:
            none("reference")
        elif address == COEF_STAGE:
            none("copy")
        elif address == IRQ_STATUS and op.landing is None:
            for bit in range(IRQ_BITS):
                if op.data >> bit & 1:
                    none(f"irq{bit}", first - 1, last)
        elif address == ZERO_FILL and op.landing is None:
            for channel in range(self.channels):
                if op.data >> channel & 1:
                    none(f"fill{channel}", first - 1, last)
        elif region(address) == "table" and changed:
            none(f"table_read:{(address - TABLE_BASE) >> 2}")

    def check_chips(self):
        model = [entry for entry in self.core.pn if entry[0] <= self.chip_log[-1][0]] \
            if self.chip_log else []
        check(model == self.chip_log,
              f"{self.name}: stimulus code and model code differ")
