"""Abeam-CAL core model"""

from . import code
from .datapath import IDENTITY_SET, correct, unpack_set
from .fixed import saturate, signed

LATENCY = 7
ROUNDS_PER_DUMP = 1024
DUMP_NUMBERS = 1024
HISTORY_SLOTS = 32
HISTORY_LAG = 256

# register map
ID = 0x0000
CTRL = 0x0004
CHAN_EN = 0x0008
CODE_LAG = 0x000C
STATUS = 0x0010
ACTIVE_EN = 0x0014
IRQ_STATUS = 0x0018
IRQ_ENABLE = 0x001C
UPDATE_CYC = 0x0020
MEAS_COUNT = 0x0024
PRED_COUNT = 0x0028
COEF_SET0 = 0x002C
COEF_SET1 = 0x0030
COEF_STAGE = 0x0034
PENDING = 0x0038
GENERATION = 0x003C
ZERO_FILL = 0x0040
TABLE_BASE = 0x1000
STATE_BASE = 0x2000
HISTORY_BASE = 0x4000

READ_ONLY = (ID, STATUS, ACTIVE_EN, UPDATE_CYC, MEAS_COUNT, PRED_COUNT,
             PENDING, GENERATION)
REGISTERS = (ID, CTRL, CHAN_EN, CODE_LAG, STATUS, ACTIVE_EN, IRQ_STATUS,
             IRQ_ENABLE, UPDATE_CYC, MEAS_COUNT, PRED_COUNT, COEF_SET0,
             COEF_SET1, COEF_STAGE, PENDING, GENERATION, ZERO_FILL)

IRQ_DUMP_DONE = 1
IRQ_UPDATE_DONE = 2
IRQ_OVERRUN = 4
IRQ_CLAMP = 8
IRQ_ZERO_FILL = 16
IRQ_BITS = 5
REVISION = 0x03

OKAY = "okay"
ERROR = "error"


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def region(address):
    """Classify an address as the subordinate does."""
    if address & 3:
        return "unaligned"
    if address <= ZERO_FILL:
        return "register"
    if TABLE_BASE <= address < TABLE_BASE + 0x400:
        return "table"
    if STATE_BASE <= address < STATE_BASE + 0x400:
        return "state"
    if HISTORY_BASE <= address < HISTORY_BASE + 0x2000:
        return "history"
    return "unmapped"


class Round:
    __slots__ = ("in_dump", "settling", "number", "dump", "serial", "chips")

    def __init__(self):
        self.in_dump = False
        self.settling = False
        self.number = 0
        self.dump = 0
        self.serial = None
        self.chips = (0, 0, 0)


class Sample:
    __slots__ = ("cycle", "slot", "first", "chirp", "data", "round",
                 "enable", "generation", "output", "live", "doubtful", "fill",
                 "copied", "stale", "chan_en")

    def __init__(self, cycle, slot, first, chirp, data, round_):
        self.cycle = cycle
        self.slot = slot
        self.first = first
        self.chirp = chirp
        self.data = data
        self.round = round_
        self.enable = [0, 0]
        self.generation = [0, 0]
        self.output = [(0, 0), (0, 0)]
        self.live = [0, 0]
        self.doubtful = [0, 0]
        self.fill = [0, 0]
        self.copied = [0, 0]
        self.stale = [0, 0]
        self.chan_en = None

    @property
    def counted(self):
        return self.round is not None and self.round.in_dump


class Core:
    def __init__(self, channels=16, estimator=None):
        check(channels % 2 == 0 and 12 <= channels <= 16,
              "NUM_CHANNELS must be even, 12 to 16")
        self.channels = channels
        self.slots = channels // 2
        self.all_channels = (1 << channels) - 1
        self.estimator = estimator

        # storage without reset
        self.delay = [[None, None] for _ in range(channels)]
        self.shadow = [None] * channels
        self.sums = [[0] * 6 for _ in range(channels)]
        # en_all, changed and last generation of each channel's dump so far
        self.flags = [[1, 0, 0] for _ in range(channels)]
        # Each dump gets a serial number, and a channel keeps the serial of its last
        # counted sample, so its first counted sample of a dump is found in any round.
        self.dump_serial = 0
        self.started = [None] * channels
        # the same serial as seen at P0, where the copy marks take a dump's start
        self.started_p0 = [None] * channels
        self.history = [[None] * 256 for _ in range(4)]
        self.table = [None] * 256
        self.state = [None] * 128

        self.cycle = 0
        self.cx = []
        self.pn = []
        self.dumps = []
        self.log = {}
        self.watch_start = {}
        self.watching = []
        self.landings = {}
        self.shadow_writes = {}
        self.enable_windows = []
        self.staged = []
        self.stale_records = []
        self.irq_changes = [(0, 0)]
        self.reset_control()
        if estimator is not None:
            estimator.attach(self)

    # control state and its reset

    def reset_control(self):
        self.slot_previous = self.slots - 1
        self.current_round = None
        self.p0_sample = None
        self.p0_round = None
        self.in_flight = {}
        self.p5_queue = {}
        self.record_queue = {}
        self.dump_done_queue = {}

        self.lfsr = code.SEED
        self.chip_history = 0
        self.pn_chip = 0
        self.pn_strobe = 0

        self.dump_active = False
        self.dump_round = 0
        self.dump_number = 0
        self.last_round_start = None
        self.settling = 0

        self.ctrl = 0
        self.chan_en = self.all_channels
        self.active_en = self.all_channels
        self.code_lag = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.coef_set0 = 0
        self.coef_set1 = 0
        self.last_dump = 0
        self.zero_fill = 0
        self.fill_marks = 0
        self.fill_events = 0

        # delay line counts, and how many loads until a count no longer
        # depends on where a CHAN_EN write lands
        self.line_count = [0] * self.channels
        self.unsure = [0] * self.channels

        self.active = [unpack_set(IDENTITY_SET)] * self.channels
        self.active_word = [IDENTITY_SET] * self.channels
        self.pending = [0] * self.channels
        self.generation = [0] * self.channels
        self.copied = [0] * self.channels
        self.readback_copy = [0] * self.channels
        self.stale = [0] * self.channels
        self.keeps = {}

        for pending in self.shadow_writes.values():
            pending.clear()
        if self.estimator is not None:
            self.estimator.reset()

    # helpers

    def note(self, name, cycle=None):
        self.log.setdefault(name, []).append(self.cycle if cycle is None else cycle)

    @property
    def code_en(self):
        return self.ctrl & 1

    @property
    def corr_en(self):
        return (self.ctrl >> 1) & 1

    @property
    def est_en(self):
        return (self.ctrl >> 2) & 1

    def lane_set(self, channel):
        return self.active_word[channel], self.generation[channel]

    def record_word(self, channel, history_slot):
        lane, slot = channel & 1, channel >> 1
        low = self.history[2 * lane][(history_slot << 3) | slot]
        high = self.history[2 * lane + 1][(history_slot << 3) | slot]
        if low is None or high is None:
            return None
        return low | (high << 64)

    def check_history_quiet(self, first, last):
        """Fail if a dump write could delay an estimator read in [first, last]."""
        writes = [cycle for cycle in self.log.get("record", ()) if first <= cycle <= last]
        writes += [cycle for cycle in self.record_queue if first <= cycle <= last]
        check(not writes, f"estimator history read at {first} meets dump writes")

    def history_delay(self, cycle):
        """Return the cycles by which back-to-back dump writes from cycle on hold back an
        estimator history read whose bank cycle is cycle."""
        written = set(self.record_queue)
        written.update(entry for entry in self.log.get("record", ()) if entry >= cycle)
        delay = 0
        while cycle + delay in written:
            delay += 1
        return delay

    def hist_bit(self, lag):
        return (self.chip_history >> lag) & 1

    # register file as seen over the bus

    def status_word(self):
        busy, parked = 0, 1
        if self.estimator is not None:
            busy, parked = self.estimator.busy, self.estimator.parked
        return busy | (parked << 1) | (self.last_dump << 8)

    def counters(self):
        if self.estimator is None:
            return 0, 0, 0
        return (self.estimator.update_cycles, self.estimator.meas_count,
                self.estimator.pred_count)

    def read_value(self, address):
        """Return the word a read of address gives now, or None if undefined."""
        kind = region(address)
        if kind == "register":
            update_cycles, meas_count, pred_count = self.counters()
            values = {
                ID: (0xCA1B << 16) | (REVISION << 8) | self.channels,
                CTRL: self.ctrl,
                CHAN_EN: self.chan_en,
                CODE_LAG: self.code_lag,
                STATUS: self.status_word(),
                ACTIVE_EN: self.active_en,
                IRQ_STATUS: self.irq_status,
                IRQ_ENABLE: self.irq_enable,
                UPDATE_CYC: update_cycles,
                MEAS_COUNT: meas_count,
                PRED_COUNT: pred_count,
                COEF_SET0: self.coef_set0,
                COEF_SET1: self.coef_set1,
                PENDING: sum(bit << c for c, bit in enumerate(self.pending)),
                GENERATION: sum(bit << c for c, bit in enumerate(self.generation)),
                ZERO_FILL: self.zero_fill,
            }
            return values.get(address)
        if kind == "table":
            return self.table[(address - TABLE_BASE) >> 2]
        if kind == "state":
            word = self.state[(address - STATE_BASE) >> 3]
            if word is None:
                return None
            return (word >> 32) if address & 4 else (word & 0xFFFFFFFF)
        if kind == "history":
            offset = address - HISTORY_BASE
            word = self.history[offset >> 11][(offset >> 3) & 0xFF]
            if word is None:
                return None
            return (word >> 32) if address & 4 else (word & 0xFFFFFFFF)
        return None

    def parked(self):
        return self.estimator is None or self.estimator.parked

    def write_response(self, address):
        """Return OKAY or ERROR for a write as the model sees it now."""
        kind = region(address)
        if kind in ("unaligned", "unmapped", "history"):
            return ERROR
        if kind == "register":
            if address in READ_ONLY:
                return ERROR
            if address == COEF_STAGE and not self.parked():
                return ERROR
            return OKAY
        if kind == "state" and not self.parked():
            return ERROR
        return OKAY

    def apply_write(self, address, data):
        """Make a bus write in the core at the end of the current cycle."""
        if self.write_response(address) == ERROR:
            return ERROR
        kind = region(address)
        if kind == "register":
            if address == CTRL:
                self.ctrl = data & 7
            elif address == CHAN_EN:
                self.chan_en = data & self.all_channels
            elif address == CODE_LAG:
                self.code_lag = data & 0xFF
            elif address == IRQ_STATUS:
                self.irq_status &= ~data & 0x1F
            elif address == ZERO_FILL:
                self.zero_fill &= ~data & self.all_channels
            elif address == IRQ_ENABLE:
                self.irq_enable = data & 0x1F
            elif address == COEF_SET0:
                self.coef_set0 = data & 0xFFFFFFFF
            elif address == COEF_SET1:
                self.coef_set1 = data & 0x3FFFFFFF
            elif address == COEF_STAGE:
                # A channel that the design lacks matches no set, so nothing is staged.
                channel = data & 0xF
                if channel >= self.channels:
                    self.note("stage_none")
                    return OKAY
                word = (self.coef_set1 << 32) | self.coef_set0
                self.shadow[channel] = word
                self.pending[channel] = 1
                self.note("stage")
        elif kind == "table":
            self.table[(address - TABLE_BASE) >> 2] = data & 0xFFFFFFFF
            self.note("table_write")
        elif kind == "state":
            index = (address - STATE_BASE) >> 3
            old = self.state[index]
            check(old is not None, "half write of an undefined state word")
            if address & 4:
                self.state[index] = (old & 0xFFFFFFFF) | ((data & 0xFFFFFFFF) << 32)
            else:
                self.state[index] = (old & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
        return OKAY

    def schedule_write(self, cycle, address, data, holder=None):
        """Land a bus write so that its value holds from cycle on."""
        self.landings.setdefault(cycle, []).append((address, data, holder))

    def watch_enables(self, first, last, data, holder):
        """Mark the samples of channels whose loading a CHAN_EN write landing in
        [first, last] may change."""
        self.enable_windows.append((first, last, data & self.all_channels, holder))

    def doubtful_channels(self, c):
        """Return the channels whose CHAN_EN bit may change in cycle c."""
        self.enable_windows = [window for window in self.enable_windows if window[1] >= c]
        channels = 0
        for first, last, data, holder in self.enable_windows:
            if first <= c:
                channels |= data ^ holder.get("before", self.chan_en)
        return channels

    def watch_read(self, address, first, last):
        """Sample a read of address in every cycle from first to last."""
        check(first > self.cycle, "a read window must lie ahead")
        watch = {"address": address, "first": first, "last": last,
                 "values": [], "value": None}
        self.watch_start.setdefault(first, []).append(watch)
        return watch

    # estimator services

    def schedule_shadow_write(self, cycle, channel, word):
        self.shadow_writes.setdefault(cycle, []).append((channel, word))

    def schedule_keep(self, cycle, channel):
        """Note that the state memory writes the kept set of channel in cycle."""
        self.keeps.setdefault(cycle, []).append(channel)

    def raise_event(self, bit):
        self.pending_events |= bit

    # one clk cycle

    def step(self, line, in_reset=False):
        """Advance one cycle; line is None or (valid, first, chirp, i0, q0, i1, q1).

        in_reset means the synchronized reset acts at the end of this cycle.
        """
        c = self.cycle
        self.pending_events = 0

        # show this cycle's outputs
        sample = self.in_flight.pop(c, None)
        if sample is not None:
            self.cx.append(sample)
        if self.pn_strobe:
            self.pn.append((c, self.pn_chip))

        # sample open read windows
        starting = self.watch_start.pop(c, None)
        if starting is not None:
            self.watching.extend(starting)
        if self.watching:
            for watch in self.watching:
                value = self.read_value(watch["address"])
                if c == watch["first"]:
                    watch["value"] = value
                if not watch["values"] or watch["values"][-1][1] != value:
                    watch["values"].append((c, value))
            self.watching = [watch for watch in self.watching if watch["last"] > c]

        # fetch operands of last cycle's sample
        p0 = self.p0_sample
        chirp_copy = p0 is not None and p0.first and p0.chirp
        self.mark_copies(c, p0, chirp_copy)
        if p0 is not None:
            self.operands(p0)

        # take the reference chips of a round that started last cycle
        if self.p0_round is not None:
            lag = self.code_lag
            early = self.hist_bit(lag - 1) if lag else code.next_chip(self.lfsr)
            self.p0_round.chips = (early, self.hist_bit(lag), self.hist_bit(lag + 1))
            self.note("reference")

        # accumulate at P5
        sample5 = self.p5_queue.pop(c, None)
        if sample5 is not None:
            self.correlate(sample5)

        # run the estimator
        dump_done = None
        finished = self.dump_done_queue.pop(c, None)
        if finished is not None:
            dump_done = finished % HISTORY_SLOTS
            self.note("dump_done")
            self.dumps.append((c, dump_done))
        if self.estimator is not None:
            self.estimator.step(c, dump_done)

        # write records into the history
        records = self.record_queue.pop(c, None)
        if records is not None:
            for channel, history_slot, slot, word in records:
                lane = channel & 1
                address = (history_slot << 3) | slot
                self.history[2 * lane][address] = word & ((1 << 64) - 1)
                self.history[2 * lane + 1][address] = word >> 64
                self.note("record")

        # accept this cycle's sample
        accepted = None
        if line is not None and line[0] and not in_reset:
            _, first, chirp, i0, q0, i1, q1 = line
            slot = 0 if first else (self.slot_previous + 1) % self.slots
            self.slot_previous = slot
            if first:
                round_ = self.start_round(c)
                self.current_round = round_
                self.note("round")
                if chirp:
                    self.note("chirp")
            accepted = Sample(c, slot, first, chirp if first else 0,
                              ((i0, q0), (i1, q1)), self.current_round)
            self.mark_live(accepted)

        # shift delay lines of live channels, count their loads
        if p0 is not None:
            for lane in (0, 1):
                channel = 2 * p0.slot + lane
                if p0.live[lane]:
                    line_ = self.delay[channel]
                    line_[1] = line_[0]
                    line_[0] = p0.data[lane]
                    self.line_count[channel] = min(2, self.line_count[channel] + 1)
                    self.unsure[channel] = max(0, self.unsure[channel] - 1)
                else:
                    self.line_count[channel] = 0
                    self.unsure[channel] = 0
                if p0.doubtful[lane]:
                    self.unsure[channel] = 2

        # copy pending sets at a chirp, then the enables
        if chirp_copy:
            if any(self.pending):
                self.note("swap")
            for channel in range(self.channels):
                if self.pending[channel]:
                    word = self.shadow[channel]
                    self.active_word[channel] = word
                    self.active[channel] = unpack_set(word)
                    self.pending[channel] = 0
                    self.generation[channel] ^= 1
                    # A counted slot-0 sample has taken this copy already.
                    if channel >= 2 or not p0.counted:
                        self.copied[channel] = 1
            self.active_en = p0.chan_en
            self.note("copy")

        # write shadows from the coefficient bus after the copy
        writes = self.shadow_writes.pop(c, None)
        if writes is not None:
            for channel, word in writes:
                self.shadow[channel] = word
                self.pending[channel] = 1
                self.staged.append((c, channel, word))
                self.note("shadow_write")

        # land bus writes, then hardware events, which win
        landing = self.landings.pop(c + 1, None)
        if landing is not None:
            for address, data, holder in landing:
                if holder is not None:
                    holder["cycle"] = c + 1
                    holder["busy"] = self.estimator.busy if self.estimator else 0
                    holder["parked"] = self.parked()
                    holder["before"] = self.read_value(address) if address != COEF_STAGE else None
                    holder["response"] = self.apply_write(address, data)
                else:
                    self.apply_write(address, data)
        if finished is not None:
            self.pending_events |= IRQ_DUMP_DONE
            self.last_dump = finished
        # Set ZERO_FILL and IRQ_STATUS bit 4 at the end of a marked sample's P1 cycle,
        # one cycle after its operands are taken here.
        if self.fill_events:
            self.zero_fill |= self.fill_events
            self.pending_events |= IRQ_ZERO_FILL
            for channel in range(self.channels):
                if self.fill_events >> channel & 1:
                    self.note(f"fill{channel}")
        self.fill_events = self.fill_marks
        self.fill_marks = 0
        if self.pending_events:
            self.irq_status |= self.pending_events
            for bit in range(IRQ_BITS):
                if self.pending_events >> bit & 1:
                    self.note(f"irq{bit}")
        if self.estimator is not None:
            self.estimator.end_cycle(c)

        # step the code generator
        if not self.code_en:
            self.lfsr = code.SEED
            self.chip_history = 0
            self.pn_chip = 0
            self.pn_strobe = 0
        elif accepted is not None and accepted.first:
            self.lfsr, chip = code.step(self.lfsr)
            self.chip_history = ((self.chip_history << 1) | chip) & ((1 << (HISTORY_LAG + 1)) - 1)
            self.pn_chip = chip
            self.pn_strobe = 1
        else:
            self.pn_strobe = 0

        # advance the pipeline
        self.p0_sample = accepted
        self.p0_round = accepted.round if accepted is not None and accepted.first else None

        if in_reset:
            self.core_reset(p0)
        self.follow_irq(c + 1)
        self.cycle = c + 1

    def follow_irq(self, cycle):
        """Log the cycles from which IRQ_STATUS & IRQ_ENABLE turns nonzero or zero."""
        level = 1 if self.irq_status & self.irq_enable else 0
        if level != self.irq_changes[-1][1]:
            self.irq_changes.append((cycle, level))
            self.note("irq_line", cycle)

    def irq_level(self, cycle):
        """Return whether IRQ_STATUS & IRQ_ENABLE is nonzero in cycle."""
        level = 0
        for start, value in self.irq_changes:
            if start > cycle:
                break
            level = value
        return level

    def core_reset(self, p0):
        check(not self.landings, "a bus write is in flight at a core reset")
        check(self.estimator is None or not self.estimator.busy,
              "a core reset cuts an estimator pass")

        # forget delay lines whose shift the reset may have cut
        if p0 is not None:
            for lane in (0, 1):
                self.delay[2 * p0.slot + lane] = [None, None]

        self.reset_control()
        self.note("reset")

    # round start: pause, settling and dump count

    def start_round(self, c):
        round_ = Round()
        if self.last_round_start is None or c - self.last_round_start >= 2 * self.slots:
            self.settling = self.code_lag + 2
            self.note("pause")
        self.last_round_start = c
        if not self.corr_en:
            # A round that starts with corr_en low resets the dump state,
            # whether it settles or not.
            self.dump_active = False
        if self.settling:
            self.settling -= 1
            round_.settling = True
            self.note("settling")
        elif self.corr_en:
            if self.dump_active:
                self.dump_round += 1
                if self.dump_round == ROUNDS_PER_DUMP:
                    self.dump_round = 0
                    self.dump_number = (self.dump_number + 1) % DUMP_NUMBERS
            else:
                self.dump_active = True
                self.dump_round = 0
                self.dump_number = 0
            if self.dump_round == 0:
                self.dump_serial += 1
            round_.in_dump = True
            round_.number = self.dump_round
            round_.dump = self.dump_number
            round_.serial = self.dump_serial
            self.note("counted")
        return round_

    # liveness of a sample in its port cycle

    def mark_live(self, sample):
        """Decide which lanes of a sample accepted now load their delay line."""
        doubtful = self.doubtful_channels(sample.cycle)
        if sample.first and sample.chirp:
            # Slot 0 of a chirp round is live by the CHAN_EN that this chirp
            # takes, which also becomes ACTIVE_EN at the copy.
            sample.chan_en = self.chan_en
            live = self.chan_en
        else:
            live = self.chan_en | self.active_en
            doubtful &= ~self.active_en
        for lane in (0, 1):
            channel = 2 * sample.slot + lane
            sample.live[lane] = (live >> channel) & 1
            sample.doubtful[lane] = (doubtful >> channel) & 1

    # copies since the last keep

    def mark_copies(self, c, p0, chirp_copy):
        """Update the copy marks in the order keep, copy, sample."""
        readback_copy = self.readback_copy
        stale = self.stale
        for channel in self.keeps.pop(c, ()):
            readback_copy[channel] = 0
            stale[channel] = 0
            self.note(f"keep{channel}")
        if chirp_copy:
            for channel in range(self.channels):
                readback_copy[channel] |= self.pending[channel]
        if p0 is not None and p0.counted:
            for lane in (0, 1):
                channel = 2 * p0.slot + lane
                if self.started_p0[channel] != p0.round.serial:
                    self.started_p0[channel] = p0.round.serial
                    stale[channel] = readback_copy[channel]

        # The init pass that ends parking keeps every channel's set.
        if self.parked():
            self.readback_copy = [0] * self.channels
            self.stale = [0] * self.channels
        if p0 is not None:
            for lane in (0, 1):
                p0.stale[lane] = self.stale[2 * p0.slot + lane]

    # datapath of one sample at P0

    def operands(self, sample):
        slot = sample.slot
        bypass = sample.first and sample.chirp
        for lane in (0, 1):
            channel = 2 * slot + lane
            if bypass and self.pending[channel]:
                coefficients = unpack_set(self.shadow[channel])
                generation = self.generation[channel] ^ 1
            else:
                coefficients = self.active[channel]
                generation = self.generation[channel]
            enables = sample.chan_en if bypass else self.active_en
            enable = (enables >> channel) & 1
            sample.generation[lane] = generation
            sample.enable[lane] = enable

            # note a set copy since the channel's last counted sample
            if sample.counted:
                sample.copied[lane] = self.copied[channel] | (bypass & self.pending[channel])
                self.copied[channel] = 0
            if enable:
                check(not self.unsure[channel],
                      f"channel {channel} filters the sample of cycle {sample.cycle} with a "
                      f"delay line that depends on where a CHAN_EN write lands")
                count = self.line_count[channel]
                previous, before = self.delay[channel]
                check((count < 1 or previous is not None) and (count < 2 or before is not None),
                      f"channel {channel} counts an undefined delay line")
                # Zero fill: mask the taps' operands that the line has not loaded.
                if count < 1:
                    previous = (0, 0)
                if count < 2:
                    before = (0, 0)
                    sample.fill[lane] = 1
                    self.fill_marks |= 1 << channel
                sample.output[lane] = correct(coefficients, sample.data[lane],
                                              previous, before)
        self.in_flight[sample.cycle + LATENCY] = sample
        self.p5_queue[sample.cycle + 6] = sample

    # correlator of both lanes at P5

    def correlate(self, sample):
        round_ = sample.round
        if round_ is None or not round_.in_dump:
            return
        early, prompt, late = round_.chips
        for lane in (0, 1):
            channel = 2 * sample.slot + lane
            x_i = sample.output[lane][0] >> 6
            x_q = sample.output[lane][1] >> 6
            terms = []
            for chip in (early, prompt, late):
                terms.append(-x_i if chip else x_i)
                terms.append(-x_q if chip else x_q)
            sums = self.sums[channel]
            flags = self.flags[channel]
            generation = sample.generation[lane]
            enable = sample.enable[lane]
            fill = sample.fill[lane]

            # The first counted sample of the dump starts the sums and flags, in
            # whichever round it falls.
            if self.started[channel] != round_.serial:
                self.started[channel] = round_.serial
                for index in range(6):
                    sums[index] = terms[index]
                flags[:] = [enable, fill, generation]
            else:
                for index in range(6):
                    sums[index] = saturate(sums[index] + terms[index], 20)
                en_all, changed, last = flags
                changed |= fill | (generation != last) | sample.copied[lane]
                flags[:] = [en_all & enable, int(changed), generation]
            if round_.number == ROUNDS_PER_DUMP - 1:
                en_all, changed, _ = flags
                mixed = 1 if (changed or not en_all) else 0
                if sample.stale[lane] and not mixed:
                    mixed = 1
                    self.stale_records.append((sample.cycle, channel, round_.dump))
                word = make_record(sums, generation, mixed, en_all, round_.dump)
                self.record_queue.setdefault(sample.cycle + 11, []).append(
                    (channel, round_.dump % HISTORY_SLOTS, sample.slot, word))
        if round_.number == ROUNDS_PER_DUMP - 1 and sample.slot == self.slots - 1:
            self.dump_done_queue[sample.cycle + 12] = round_.dump


def make_record(sums, generation, mixed, en_all, dump):
    fields = [value & 0xFFFFF for value in sums]
    word = 0
    for index, value in enumerate(fields):
        word |= value << (20 * index)
    word |= generation << 120
    word |= mixed << 121
    word |= en_all << 122
    word |= ((dump >> 5) & 0x1F) << 123
    return word


def split_record(word):
    return {
        "EI": signed(word, 20),
        "EQ": signed(word >> 20, 20),
        "PI": signed(word >> 40, 20),
        "PQ": signed(word >> 60, 20),
        "LI": signed(word >> 80, 20),
        "LQ": signed(word >> 100, 20),
        "gen": (word >> 120) & 1,
        "mixed": (word >> 121) & 1,
        "en_all": (word >> 122) & 1,
        "tag": (word >> 123) & 0x1F,
    }
