"""Bench case generator"""

import argparse
import os
import random
import shutil
import sys
import time

from . import core as regs
from .bench_clocks import GUARD_PS, BenchClocks
from .builder import EARLIEST, IRQ_LEAD, LATEST, MARGIN, SPACING, WRITE, Builder
from .casefile import FILES, offset_name, render_case, write_case
from .channels import Channel, cos_sin
from .core import ROUNDS_PER_DUMP, ModelError, check, split_record
from .datapath import IDENTITY_SET, complex_gain, filter_tap, unpack_set
from .datapath import pack_set as pack
from .fixed import saturate, signed
from .estimator import Estimator

def history_address(channel, history_slot, word):
    lane, slot = channel & 1, channel >> 1
    bank = 2 * lane + (word >> 1)
    return regs.HISTORY_BASE + 0x800 * bank + 8 * ((history_slot << 3) | slot) + 4 * (word & 1)


def table_address(index):
    return regs.TABLE_BASE + 4 * index


def state_address(channel, word, half):
    return regs.STATE_BASE + 8 * (8 * channel + word) + 4 * half


def read_record(builder, channel, history_slot, words=range(4)):
    for word in words:
        builder.later(lambda word=word: builder.read(history_address(channel, history_slot, word)))


def flag_word(builder, channel, history_slot):
    builder.later(lambda: builder.read(history_address(channel, history_slot, 3)))


def unwritten_records(builder, history_slot):
    """Read the records of the slots that a design of fewer than 16 channels never
    writes, which must be served with any data."""
    for channel in range(builder.channels, 16):
        for word in range(4):
            builder.later(lambda channel=channel, word=word: builder.read(
                history_address(channel, history_slot, word), mask=0))


def realistic_channels(channels, seed, level=2048, noise=200):
    rng = random.Random(seed)
    sources = []
    for channel in range(channels):
        gain = int((0.6 + 0.8 * rng.getrandbits(16) / 65536) * 65536)
        phase = rng.getrandbits(32)
        rate = rng.getrandbits(14) - 8192
        delay = int(0.9 * rng.getrandbits(16))
        sources.append(Channel(gain, phase, rate, delay, level, noise,
                               seed * 100 + channel))
    return sources


class Pattern:
    """Test pattern source: full scale, rounding ties, random words or values that
    follow the code."""

    def __init__(self, kind, seed, lag=3):
        self.kind = kind
        self.random = random.Random(seed)
        self.lag = lag

    def sample(self, chips, index, lag):
        bits = self.random.getrandbits(32)
        if self.kind == "full":
            choices = (32767, -32768, 32767, -32768, 16384, -16385, 0, 32767)
            return choices[bits & 7], choices[(bits >> 3) & 7]
        if self.kind == "tie":
            return (128 * (2 * ((bits & 0xFF) - 128) + 1),
                    128 * (2 * (((bits >> 8) & 0xFF) - 128) + 1))
        if self.kind == "random":
            return signed(bits, 16), signed(bits >> 16, 16)
        m = index - self.lag
        chip = chips[m] if 0 <= m < len(chips) else 0
        return (32767, -32768) if chip else (-32768, 32767)


def correction_set(source):
    """Return the set that cancels a synthetic channel's error, as staged by hand."""
    delay = (1 << 16) - source.delay
    index = min(255, max(0, (delay * 256 + (1 << 15)) >> 16))
    cosine, sine = cos_sin(-source.phase)
    scale = (1 << 26) // source.gain
    g_re = saturate((scale * cosine + (1 << 29)) >> 30, 12)
    g_im = saturate((scale * sine + (1 << 29)) >> 30, 12)
    return index | (TABLE[index] << 8) | ((g_re & 0xFFF) << 38) | ((g_im & 0xFFF) << 50)


def delay_table():
    """Return the 256 table words, quadratic Lagrange taps for a delay of i/256."""
    words = []
    for index in range(256):
        h0 = ((index - 256) * (index - 512) + 256) // 512
        h1 = (index * (512 - index) + 128) // 256
        h2 = (index * (index - 256) + 256) // 512
        words.append((h0 & 0x3FF) | (h1 & 0x3FF) << 10 | (h2 & 0x3FF) << 20)
    return words


TABLE = delay_table()


def wait_bus(builder):
    while builder.cycle + MARGIN < builder.next_op or builder.cycle + MARGIN <= builder.quiet_until:
        builder.tick()


def quiet_write(builder, address, data):
    """Write in a stream pause long enough for the whole landing window."""
    hold = builder.backlog
    builder.backlog = []
    wait_bus(builder)
    builder.write(address, data)
    builder.settle_bus()
    builder.backlog = hold


def load_table(builder, indices):
    """Write the table words that the estimator will read, or all of them."""
    if indices is None:
        builder.core.table = list(TABLE)
        return
    for index in indices:
        builder.later(lambda index=index: builder.write(table_address(index), TABLE[index]))


def table_reads(builder, first=0, last=None):
    """Return table indices in the order the estimator first read them from cycle
    first up to, not including, cycle last."""
    reads = []
    for name, cycles in builder.core.log.items():
        if not name.startswith("table_read:"):
            continue
        inside = [cycle for cycle in cycles if cycle >= first and (last is None or cycle < last)]
        if inside:
            reads.append((inside[0], int(name.split(":")[1])))
    return [index for _, index in sorted(reads)]


def part_tables(builder):
    """Return the table indices that each part of a case reads."""
    if not builder.part_start:
        return [table_reads(builder)]
    return [table_reads(builder, 0, builder.part_start), table_reads(builder, builder.part_start)]


def stage(builder, channel, word):
    """Stage a set by hand while the estimator is parked."""
    builder.later(lambda: builder.write(regs.COEF_SET0, word & 0xFFFFFFFF))
    builder.later(lambda: builder.write(regs.COEF_SET1, word >> 32))
    builder.later(lambda: builder.write(regs.COEF_STAGE, channel))


def separate_parts(builder, length=40):
    """Reset the core with the stream stopped and start the second part of a case."""
    builder.streaming = False
    builder.settle_bus()
    wait_bus(builder)
    start = builder.core_reset(length)
    builder.idle_until(start + length + 4)
    builder.begin_part()


def stream_while(builder, condition):
    """Drive rounds, or idle cycles once the stream is stopped, while condition holds."""
    while condition():
        if builder.streaming:
            builder.round()
        else:
            builder.tick()


def stream_rounds(builder, count):
    for _ in range(count):
        builder.round()


def stream_until(builder, cycle):
    """Drive full-rate rounds up to cycle, ending inside a round if need be."""
    slots = builder.slots
    while builder.cycle + slots <= cycle:
        builder.round()
    if builder.cycle < cycle:
        builder.drive_slots(0, cycle - builder.cycle)


def align_round(builder, start):
    """Drive rounds, then fewer idle cycles than a pause, so that the next round
    starts at start."""
    while builder.cycle + builder.slots <= start:
        builder.round()
    builder.idle_until(start)


def run_dumps(builder, dumps, chirp_every, on_dump=None, on_round=None):
    """Stream full-rate rounds until the given number of dumps has ended."""
    core = builder.core
    seen = len(core.dumps)
    if chirp_every:
        builder.chirp_rule = lambda index: index % chirp_every == 0
    while len(core.dumps) < dumps:
        builder.round()
        if on_round is not None:
            on_round()
        while seen < len(core.dumps):
            if on_dump is not None:
                on_dump(seen)
            seen += 1


def est_control(builder, ctrl):
    """Queue a CTRL write that moves est_en and keep other ops clear of its effect."""
    def action():
        builder.write(regs.CTRL, ctrl)
        settle = builder.core.estimator.settle_cycles() if ctrl & 4 else 0
        builder.quiet(LATEST + MARGIN + settle)
    builder.later(action)


def start_estimator(builder, ctrl=7):
    """Set CTRL with est_en rising and keep other ops off while the init pass runs."""
    quiet_write(builder, regs.CTRL, ctrl)
    builder.quiet(LATEST + MARGIN + builder.core.estimator.settle_cycles())


def park_estimator(builder, ctrl):
    """Clear est_en once the estimator is idle between passes."""
    estimator = builder.core.estimator
    while estimator.busy:
        builder.round()
    builder.later(lambda: builder.write(regs.CTRL, ctrl))


def predict_pass(core, dump_cycle, history_slot):
    """Return the start cycle of every channel and the update_done cycle of a pass."""
    starts = []
    cycle = dump_cycle + 1
    for channel in range(core.channels):
        starts.append(cycle)
        fields = split_record(core.record_word(channel, history_slot))
        kept = (core.state[8 * channel + 7] >> 62) & 1
        if not fields["en_all"]:
            cycle += 9
        elif fields["mixed"] or fields["gen"] != kept:
            cycle += 38
        else:
            cycle += 238
    return starts, cycle


# workload and partial


def meet_estimator(builder, dump_cycle, history_slot):
    """Aim a lane 0 history read at the record read of each even channel of a pass."""
    starts, _ = predict_pass(builder.core, dump_cycle, history_slot)
    phases = set()
    for channel in range(2, builder.channels, 2):
        # A bus read reaches the history 12 to 15 cycles after its op at the bench's
        # default hclk phase, so an op 13 cycles ahead meets the estimator's read
        # whenever the hclk edges allow it.
        cycle = starts[channel] - 13
        if cycle < builder.next_op or cycle < builder.cycle + MARGIN:
            continue
        builder.read(history_address((channel + 2) % builder.channels, history_slot, 1),
                     at=cycle)
        phases.add(starts[channel] % 4)
    return phases


def stream_case(name, context, enables, dumps, record_dump=None, state=False, meet=False):
    channels = context.channels
    builder = context.builder(name)
    core = builder.core
    builder.sources = realistic_channels(channels, context.seed)
    builder.lag = 2

    builder.idle(32)
    builder.write(regs.CODE_LAG, 3)
    wait_bus(builder)
    builder.write(regs.IRQ_ENABLE, 0xF)
    if enables != core.all_channels:
        wait_bus(builder)
        builder.write(regs.CHAN_EN, enables)
    wait_bus(builder)
    start_estimator(builder)
    load_table(builder, context.table)

    # place one history read on the dump writes at the end of the last dump
    target = []
    phases = set()

    def on_dump(index):
        if meet:
            phases.update(meet_estimator(builder, *core.dumps[index]))
        if index == 0:
            target.append(core.dumps[0][0] + (dumps - 1) * 512 * channels - 72)
        if index == record_dump:
            for channel in range(channels):
                read_record(builder, channel, core.dumps[index][1])
            unwritten_records(builder, core.dumps[index][1])

    def on_round():
        if target and builder.cycle + MARGIN + SPACING + builder.slots >= target[0]:
            held = builder.backlog
            builder.backlog = []
            stream_while(builder, lambda: builder.cycle + MARGIN < builder.next_op
                         or builder.cycle + MARGIN + builder.slots < target[0])
            builder.read(history_address(channels - 1, 0, 3), at=target.pop())
            builder.backlog = held

    run_dumps(builder, dumps, 640, on_dump, on_round=on_round if record_dump is not None else None)
    check(not meet or len(phases) == 4, f"{name}: history reads meet the estimator in phases {phases}")
    if name == "workload":
        counted = core.log["counted"]
        builder.window = (counted[1024], counted[1024 * dumps] - 1)

    # park after the last pass, then read the counters and the state
    park_estimator(builder, 3)
    for address in (regs.STATUS, regs.MEAS_COUNT, regs.PRED_COUNT, regs.UPDATE_CYC,
                    regs.IRQ_STATUS):
        builder.later(lambda address=address: builder.read(address))
    if state:
        for channel in range(channels):
            builder.later(lambda channel=channel: builder.read(state_address(channel, 0, 1)))

        # read the count words of absent channels too, which no pass writes
        for channel in range(channels, 16):
            builder.later(lambda channel=channel: builder.read(state_address(channel, 0, 1), mask=0))
        for word, half in ((0, 0), (1, 0), (1, 1), (7, 0), (7, 1)):
            builder.later(lambda word=word, half=half: builder.read(state_address(0, word, half)))
    while builder.backlog:
        builder.round()
    builder.finish()

    for op in builder.ops:
        if op.address == regs.UPDATE_CYC and op.kind == 0x02:
            builder.update_cycles = op.data
    return builder


def measured_counts(builder):
    """Check that every channel was measured in at least every second pass."""
    core = builder.core
    passes = len(core.log.get("pass_start", ()))
    counts = []
    for channel in range(builder.channels):
        word = core.state[8 * channel]
        counts.append((word >> 48) & 0xFFFF)
    return passes, counts


def case_workload(context):
    builder = stream_case("workload", context, (1 << context.channels) - 1, 4,
                          record_dump=2, state=True)
    passes, counts = measured_counts(builder)
    check(all(2 * count >= passes for count in counts),
          f"workload: a channel was measured less than every second dump: {counts}")
    context.progress(f"  workload: {passes} passes, measured dumps per channel {counts}")
    return builder


def case_partial(context):
    # Enable one channel of each slot pair, alternating, so that the estimator's record
    # reads step through every phase of hclk.
    checkerboard = sum(1 << channel for channel in range(context.channels)
                       if (channel ^ (channel >> 1)) & 1 == 0)
    return stream_case("partial", context, checkerboard, 2, meet=True)


# idle


def case_idle(context):
    builder = context.builder("idle")
    builder.idle(32)
    builder.read(regs.ID)
    builder.idle(SPACING)
    builder.write(regs.IRQ_ENABLE, 0x3)
    builder.idle(SPACING)
    builder.write(regs.CODE_LAG, 3)
    builder.idle(SPACING)
    builder.read(regs.STATUS)
    builder.idle(3000)
    builder.finish()
    return builder


# ahb


def case_ahb(context):
    builder = context.builder("ahb")
    channels = context.channels
    core = builder.core
    estimator = core.estimator
    builder.sources = realistic_channels(channels, context.seed)
    builder.lag = 2
    builder.chirp_rule = lambda index: index == 0

    # read every reset value
    builder.idle(32)
    for address in regs.REGISTERS:
        if address != regs.COEF_STAGE:
            builder.later(lambda address=address: builder.read(address))
    builder.settle_bus()

    # write and read back, unused bits included
    tests = [
        (regs.CHAN_EN, 0xFFFF_5A5A), (regs.ACTIVE_EN, None), (regs.CHAN_EN, 0xFFFF_FFFF),
        (regs.IRQ_ENABLE, 0xFFFF_FFFA), (regs.COEF_SET0, 0xA5A5_A5A5),
        (regs.COEF_SET1, 0xFFFF_FFFF), (regs.CODE_LAG, 0xFFFF_FF81), (regs.CTRL, 0xFFFF_FFF8),
    ]
    for address, data in tests:
        if data is not None:
            builder.later(lambda address=address, data=data: builder.write(address, data))
        builder.later(lambda address=address: builder.read(address))

    # provoke the refusals of the subordinate
    for address in regs.READ_ONLY:
        builder.later(lambda address=address: builder.write(address, 0xFFFF_FFFF))
    for address in (0x0044, 0x0FFC, 0x1400, 0x2400, 0x3000, 0x6000, 0xFFFC, 0x0006, 0x1002):
        builder.later(lambda address=address: builder.read(address))
    for address in (0x0048, 0x1404, 0x3FFC, 0x4000, 0x5FFC, 0x000A):
        builder.later(lambda address=address: builder.write(address, 0x5555_5555))

    # write and read back table words that the estimator leaves alone
    patterns = {0x20: 0x3FFF_FFFF, 0x21: 0x0000_0000, 0x22: 0x2AAA_AAAA, 0x23: 0x1555_5555}
    if context.table is not None:
        check(not set(patterns) & set(context.table), "ahb: pattern words in use")
    for index, data in patterns.items():
        builder.later(lambda index=index, data=data: builder.write(table_address(index), data))
        builder.later(lambda index=index: builder.read(table_address(index)))
    builder.settle_bus()

    # start the stream with the code and the correlators
    quiet_write(builder, regs.CODE_LAG, 3)
    quiet_write(builder, regs.CTRL, 3)
    stream_rounds(builder, 4)

    # clear the fills of the first two rounds in part, then all
    builder.later(lambda: builder.read(regs.ZERO_FILL))
    builder.later(lambda: builder.write(regs.ZERO_FILL, 0xFFFF_00F0))
    builder.later(lambda: builder.read(regs.ZERO_FILL))
    builder.later(lambda: builder.write(regs.ZERO_FILL, 0xFFFF_FFFF))
    builder.later(lambda: builder.read(regs.ZERO_FILL))

    # run the init pass, park, use the state memory while parked
    est_control(builder, 7)
    est_control(builder, 3)
    for word in range(8):
        for half in (0, 1):
            builder.later(lambda word=word, half=half: builder.read(state_address(0, word, half)))
    last = channels - 1
    builder.later(lambda: builder.write(state_address(last, 5, 0), 0x0A0C0000))
    builder.later(lambda: builder.write(state_address(last, 6, 1), 0x00000123))
    builder.later(lambda: builder.write(state_address(1, 1, 0), 0x00123456))
    builder.later(lambda: builder.read(state_address(1, 1, 0)))
    builder.later(lambda: builder.read(state_address(1, 1, 1)))
    builder.later(lambda: builder.read(state_address(last, 5, 0)))

    # Give channel 2 a Qa that puts k_a t_a exactly halfway between two results in the
    # next update of Paa, where the negated product must still round half up.
    tie_qa = 262142
    builder.later(lambda: builder.write(state_address(2, 5, 0), (tie_qa & 0xFF) << 24 | 1048576))
    builder.later(lambda: builder.write(state_address(2, 5, 1), tie_qa >> 8))

    # run a later init pass, which keeps the constants, then try the state memory
    est_control(builder, 7)
    builder.later(lambda: builder.read(state_address(0, 0, 0)))
    builder.later(lambda: builder.write(state_address(0, 0, 0), 0x1234))
    builder.later(lambda: builder.write(regs.COEF_SET0, 0x0001_0100))
    builder.later(lambda: builder.write(regs.COEF_STAGE, 3))
    builder.later(lambda: builder.read(regs.PENDING))
    builder.later(lambda: builder.read(regs.STATUS))
    load_table(builder, context.table)
    stream_while(builder, lambda: builder.dump_rounds() < 1024)
    builder.streaming = False
    stream_while(builder, lambda: not core.dumps)

    # read the table while the estimator reads it
    _, update_done = predict_pass(core, *core.dumps[0])
    race = update_done - LATEST - MARGIN - 4
    for index in (context.table or [])[:12]:
        builder.later(lambda index=index: builder.read(table_address(index)))
    stream_while(builder, lambda: builder.backlog and builder.next_op + SPACING < race)
    held = builder.backlog
    builder.backlog = []

    # clear update_done just before the event, which wins
    stream_while(builder, lambda: builder.cycle + MARGIN < race)
    builder.write(regs.IRQ_STATUS, 0x2, at=race)
    builder.later(lambda: builder.read(regs.IRQ_STATUS))
    stream_while(builder, lambda: estimator.busy or builder.backlog)
    check(core.log["update_done"][-1] == update_done, "ahb: pass end mispredicted")
    builder.backlog = held

    # clear status bits away from events, read a record
    builder.later(lambda: builder.write(regs.IRQ_STATUS, 0x2))
    builder.later(lambda: builder.read(regs.IRQ_STATUS))
    builder.later(lambda: builder.write(regs.IRQ_STATUS, 0x1))
    builder.later(lambda: builder.read(regs.IRQ_STATUS))
    builder.later(lambda: builder.read(history_address(1, 0, 3)))
    stream_while(builder, lambda: builder.backlog)

    # park and read what the passes left
    est_control(builder, 3)
    for address in (regs.STATUS, regs.UPDATE_CYC, regs.MEAS_COUNT, regs.PRED_COUNT):
        builder.later(lambda address=address: builder.read(address))
    builder.later(lambda: builder.read(state_address(last, 5, 0)))
    builder.later(lambda: builder.read(state_address(last, 6, 1)))
    builder.later(lambda: builder.read(state_address(0, 0, 1)))
    for word in range(5):
        for half in (0, 1):
            builder.later(lambda word=word, half=half: builder.read(state_address(2, word, half)))
    stream_while(builder, lambda: builder.backlog)

    # Stage a set that delays by two samples and negates for channels 12 to 15 while
    # parked. A 12-channel design stages nothing, so PENDING stays clear and the chirp
    # leaves every channel as it was (DR-21 R6).
    delayed = pack(0, 0, 0, 256, -1024, 0)
    builder.later(lambda: builder.write(regs.COEF_SET0, delayed & 0xFFFFFFFF))
    builder.later(lambda: builder.write(regs.COEF_SET1, delayed >> 32))
    for channel in range(12, 16):
        builder.later(lambda channel=channel: builder.write(regs.COEF_STAGE, channel))
    builder.later(lambda: builder.read(regs.PENDING))
    builder.streaming = True
    stream_settled(builder)
    builder.round(1)
    stream_rounds(builder, 8)
    builder.later(lambda: builder.read(regs.PENDING))
    builder.later(lambda: builder.read(regs.GENERATION))
    stream_while(builder, lambda: builder.backlog)

    # refuse the same stage while the estimator runs
    est_control(builder, 7)
    builder.later(lambda: builder.write(regs.COEF_STAGE, 13))
    builder.later(lambda: builder.read(regs.PENDING))
    stream_while(builder, lambda: builder.backlog)
    builder.streaming = False
    builder.finish()
    check(builder.events("negated_tie", 0, builder.cycle), "ahb: no negated MAC product lies halfway")
    refused = [op for op in builder.ops if op.address == regs.COEF_STAGE and op.data == 13]
    check(refused and refused[-1].kind == 0x03, "ahb: COEF_STAGE while not parked is not refused")
    return builder


# chirp


def chirp_part(builder, context):
    channels = context.channels
    core = builder.core
    estimator = core.estimator
    builder.sources = realistic_channels(channels, context.seed)
    builder.lag = 2
    staged = (0, 1, 9, channels - 2)
    edge_channel = 8

    # stage sets by hand while parked
    builder.idle(32)
    builder.later(lambda: builder.write(regs.CODE_LAG, 3))
    builder.later(lambda: builder.write(regs.IRQ_ENABLE, 0xF))
    for channel in staged:
        stage(builder, channel, correction_set(builder.sources[channel]))
    builder.later(lambda: builder.read(regs.PENDING))
    builder.later(lambda: builder.read(regs.GENERATION))
    builder.settle_bus()

    # stream without chirps until dump 1, starting the estimator in dump 0
    quiet_write(builder, regs.CTRL, 3)
    stream_rounds(builder, 4)
    est_control(builder, 7)
    builder.later(lambda: builder.read(regs.PENDING))
    load_table(builder, context.table)
    stream_while(builder, lambda: builder.dump_rounds() < 1024)

    # chirp on round 0 of dump 1, taking the staged sets
    builder.round(1)
    stream_while(builder, lambda: not core.dumps)
    builder.later(lambda: builder.read(regs.GENERATION))
    builder.later(lambda: builder.read(regs.PENDING, stable=True))

    # chirp so that the copy edge meets one channel's shadow write
    starts, _ = predict_pass(core, *core.dumps[0])
    shadow_edge = starts[edge_channel] + 237 + 3
    chirp_start = shadow_edge - 1
    stream_while(builder, lambda: builder.backlog)
    align_round(builder, chirp_start)
    builder.round(1)
    check(core.log["copy"][-1] == shadow_edge, "chirp: copy edge missed")
    check(edge_channel in [entry[1] for entry in core.staged if entry[0] == shadow_edge],
          "chirp: shadow write missed the copy edge")
    builder.later(lambda: builder.read(regs.PENDING, stable=True))
    builder.later(lambda: builder.read(regs.GENERATION))
    stream_while(builder, lambda: estimator.busy)
    builder.later(lambda: builder.read(regs.PENDING))
    builder.later(lambda: builder.read(regs.GENERATION))
    for channel in staged + (edge_channel, channels - 1):
        flag_word(builder, channel, 0)

    # chirp again to take the set that missed the copy edge
    builder.round(1)
    stream_rounds(builder, 24)
    builder.streaming = False
    builder.later(lambda: builder.read(regs.PENDING))
    builder.later(lambda: builder.read(regs.GENERATION))
    builder.later(lambda: builder.read(regs.ACTIVE_EN))
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT, regs.IRQ_STATUS):
        builder.later(lambda address=address: builder.read(address))
    stream_while(builder, lambda: builder.backlog)

    # Stream dumps 1 to 3 without chirps. Dump 1 is mixed, dump 2 is measured, and
    # the sets staged on dump 2 stay pending into the pass on dump 3.
    builder.streaming = True
    stream_while(builder, lambda: len(core.dumps) < 4)

    # Copy a channel's pending set just after its read-back in the pass on dump 3.
    # The kept set must still be the one read back before the copy.
    starts, _ = predict_pass(core, *core.dumps[3])
    paths = [later - start for start, later in zip(starts, starts[1:])]
    candidates = [channel for channel in range(2, channels - 1)
                  if core.pending[channel] and paths[channel] != 9]
    check(candidates, "chirp: no channel of the pass on dump 3 has a pending set")
    late_channel = candidates[0]
    before = core.lane_set(late_channel)
    align_round(builder, starts[late_channel] + 2)
    builder.round(1)
    check(core.log["copy"][-1] == starts[late_channel] + 3, "chirp: late copy edge missed")
    check(core.lane_set(late_channel) != before, "chirp: late copy left the live set alone")
    stream_while(builder, lambda: estimator.busy)
    builder.streaming = False
    check(core.state[8 * late_channel + 7] == before[0] | before[1] << 62,
          "chirp: kept set taken after the read-back")

    # park and read the kept set of that channel
    est_control(builder, 3)
    for half in (0, 1):
        builder.later(lambda half=half: builder.read(state_address(late_channel, 7, half)))
    stream_while(builder, lambda: builder.backlog)
    context.progress(f"  chirp: channel {late_channel} takes its pending set in cycle 3 of its program")
    check_dr5(builder)


def check_dr5(builder):
    """Check that a chirp on round 0 of a dump leaves the dump before it unmixed."""
    core = builder.core
    for channel in range(builder.channels):
        fields = split_record(core.record_word(channel, 0))
        check(fields["gen"] == 0 and not fields["mixed"],
              f"chirp: dump 0 record of channel {channel} carries the chirp's generation")
    first = [sample for sample in core.cx if sample.cycle == core.log["chirp"][0]][0]
    check(first.generation == [1, 1], "chirp: slot 0 of channels 0 and 1 missed the staged set")


# chirp, estimator restart


def stream_settled(builder):
    """Stream rounds until every queued op has surely landed."""
    stream_while(builder, lambda: builder.backlog)
    last = builder.ops[-1].cycle
    stream_while(builder, lambda: builder.cycle <= last + LATEST + MARGIN)


def restart_part(builder, context):
    name = builder.name
    channels = context.channels
    core = builder.core
    estimator = core.estimator
    sources = realistic_channels(channels, context.seed, noise=100)
    turned, dropped = 5, 2
    sources[turned] = Channel(65536, 3 << 30, 0, 1 << 16, 2048, 100, context.seed * 100 + turned)
    builder.sources = sources
    builder.lag = 2
    quarter_turn = pack(0, 256, 0, 0, 0, 1024)

    # run an init pass, then stop the estimator
    builder.idle(32)
    builder.later(lambda: builder.write(regs.CODE_LAG, 3))
    builder.later(lambda: builder.write(regs.IRQ_ENABLE, 0xF))
    builder.settle_bus()
    start_estimator(builder, 4)
    est_control(builder, 0)
    builder.later(lambda: builder.read(regs.STATUS))
    builder.settle_bus()

    # Copy g = j into one channel twice, so that its generation is 0 again and
    # only the kept set tells the live set from the identity.
    for _ in range(2):
        stage(builder, turned, quarter_turn)
        stream_settled(builder)
        builder.round(1)
    check(core.generation[turned] == 0 and core.active_word[turned] == quarter_turn,
          f"{name}: the turned channel lost its set")
    builder.later(lambda: builder.read(regs.GENERATION))
    builder.settle_bus()

    # start again, with the code and the correlators
    start_estimator(builder, 7)
    load_table(builder, context.table)
    stream_while(builder, lambda: not builder.dumps())

    # Disable one channel at the chirp that copies its new set, then enable it
    # again at a chirp after the pass.
    starts, first_end = predict_pass(core, *builder.dumps()[0])
    builder.later(lambda: builder.write(regs.CHAN_EN, core.all_channels & ~(1 << dropped)))
    stream_settled(builder)
    stream_while(builder, lambda: builder.cycle < starts[dropped] + 241)
    check(core.pending[dropped], f"{name}: the dropped channel has no pending set")
    builder.round(1)
    check(core.generation[dropped] == 1, f"{name}: the dropped channel's set was not copied")
    builder.later(lambda: builder.write(regs.CHAN_EN, core.all_channels))
    builder.later(lambda: builder.read(regs.ACTIVE_EN))
    stream_settled(builder)
    stream_while(builder, lambda: builder.cycle <= first_end + 4)
    theta = signed(core.state[8 * turned + 1], 24)
    builder.round(1)

    # stream until the pass on dump 3 is done, then park
    stream_while(builder, lambda: len(builder.dumps()) < 4)
    builder.streaming = False
    stream_while(builder, lambda: estimator.busy)
    est_control(builder, 3)
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT, regs.GENERATION):
        builder.later(lambda address=address: builder.read(address))
    for channel, word in ((dropped, 7), (turned, 7), (turned, 1), (dropped, 0)):
        for half in (0, 1):
            builder.later(lambda channel=channel, word=word, half=half:
                          builder.read(state_address(channel, word, half)))
    stream_while(builder, lambda: builder.backlog)

    # check which set each measurement used
    check(theta < -(1 << 24) // 10,
          f"{name}: after the restart's first pass theta of channel {turned} is "
          f"{theta / (1 << 24):.3f} turn, so the pass did not measure against its live set g = j")
    kinds = [kind for _, channel, kind in estimator.paths if channel == dropped and kind != "INIT"]
    check(kinds == ["MEAS", "SKIP", "PRED", "MEAS"],
          f"{name}: after the restart channel {dropped} went {kinds} through the passes, not "
          f"measure, skip, predict only, measure")
    word, generation = core.lane_set(dropped)
    check(core.state[8 * dropped + 7] == word | generation << 62,
          f"{name}: channel {dropped} does not keep its live set")
    context.progress(f"  {name}: after the restart channel {turned} theta {theta / (1 << 24):.3f} "
                     f"turn after the first pass, channel {dropped} {', '.join(kinds).lower()}")


def case_chirp(context):
    builder = context.builder("chirp")
    chirp_part(builder, context)
    separate_parts(builder)
    restart_part(builder, context.part(1))
    builder.finish()
    return builder


# enable


def enable_part(builder, context):
    channels = context.channels
    core = builder.core
    estimator = core.estimator
    builder.sources = realistic_channels(channels, context.seed)
    builder.lag = 2
    half = channels // 2
    lower = (1 << half) - 1
    three_quarters = (1 << (half + half // 2)) - 1
    chirps = {0}
    builder.chirp_rule = lambda index: index in chirps

    # enable the lower half at the first chirp, initialise every channel's state
    builder.idle(32)
    builder.later(lambda: builder.write(regs.CODE_LAG, 3))
    builder.later(lambda: builder.write(regs.CHAN_EN, lower))
    builder.settle_bus()
    quiet_write(builder, regs.CTRL, 3)
    stream_rounds(builder, 2)
    est_control(builder, 7)
    builder.later(lambda: builder.read(regs.ACTIVE_EN))
    load_table(builder, context.table)

    # enable more channels in mid-dump, taking effect at dump round 700
    stream_while(builder, lambda: builder.dump_rounds() < 500 or builder.backlog)
    builder.later(lambda: builder.write(regs.CHAN_EN, three_quarters))
    builder.later(lambda: builder.read(regs.ACTIVE_EN))
    chirps.add(builder.round_count() + 700 - builder.dump_rounds())
    stream_while(builder, lambda: builder.dump_rounds() < 720)
    builder.later(lambda: builder.read(regs.ACTIVE_EN))

    # enable the rest while the pass works on the lower channels
    stream_while(builder, lambda: not core.dumps)
    builder.later(lambda: builder.write(regs.CHAN_EN, core.all_channels))
    starts, _ = predict_pass(core, *core.dumps[0])
    chirps.add(builder.round_count() + (starts[4] - builder.cycle) // builder.slots)
    stream_while(builder, lambda: estimator.busy)
    builder.streaming = False
    builder.later(lambda: builder.read(regs.ACTIVE_EN))
    for channel in range(half - 2, channels):
        flag_word(builder, channel, 0)
    builder.later(lambda: builder.read(regs.PENDING))
    builder.later(lambda: builder.read(regs.GENERATION))
    est_control(builder, 3)
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT):
        builder.later(lambda address=address: builder.read(address))
    for channel in range(half, channels):
        builder.later(lambda channel=channel: builder.read(state_address(channel, 0, 1)))
    for channel in (half, channels - 1):
        for word, half_word in ((0, 0), (7, 0), (7, 1)):
            builder.later(lambda channel=channel, word=word, half_word=half_word:
                          builder.read(state_address(channel, word, half_word)))
    stream_while(builder, lambda: builder.backlog)

    # check that partly enabled channels were skipped
    skipped = core.log.get("end_skip", [])
    check(len(skipped) == channels - half, "enable: partly enabled channels were not skipped")


# enable, re-enabled filter


def stim_samples(builder, channel):
    """Return (cycle, (I, Q)) of every accepted sample of a channel, from the stimulus."""
    lane, slot = channel & 1, channel >> 1
    samples = []
    position = builder.slots - 1
    for cycle, word in enumerate(builder.lines):
        if not (word >> 66) & 1:
            continue
        position = 0 if (word >> 65) & 1 else (position + 1) % builder.slots
        if position == slot:
            shift = 32 * (1 - lane)
            samples.append((cycle, (signed(word >> (shift + 16), 16), signed(word >> shift, 16))))
    return samples


def check_reenable(builder, boundary, channels, taps):
    """Check the first two samples after the boundary against the filter on the stimulus."""
    outputs = {sample.cycle: sample for sample in builder.core.cx}
    _, h0, h1, h2, g_re, g_im = unpack_set(taps)
    for channel in channels:
        samples = stim_samples(builder, channel)
        first = [index for index, (cycle, _) in enumerate(samples) if cycle >= boundary][0]
        for index in (first, first + 1):
            cycle = samples[index][0]
            x0, x1, x2 = (samples[index - back][1] for back in range(3))
            wanted = complex_gain(filter_tap(h0, h1, h2, x0[0], x1[0], x2[0]),
                                  filter_tap(h0, h1, h2, x0[1], x1[1], x2[1]), g_re, g_im)
            got = outputs[cycle].output[channel & 1]
            check(got == wanted,
                  f"{builder.name}: re-enabled channel {channel} sample of cycle {cycle} is "
                  f"{got}, but the taps on the samples of cycles {samples[index - 1][0]} and "
                  f"{samples[index - 2][0]} give {wanted}")


def reenable_part(builder, context):
    channels = context.channels
    core = builder.core
    builder.sources = [Pattern("random", context.seed * 100 + channel)
                       for channel in range(channels)]
    returning = (1, 6)
    taps = pack(128, 64, 128, 64, 1024, 0)
    dropped = sum(1 << channel for channel in returning)

    # disable both channels at a chirp
    builder.idle(32)
    builder.write(regs.CHAN_EN, core.all_channels & ~dropped)
    builder.settle_bus()
    stream_rounds(builder, 2)
    builder.round(1)
    stream_rounds(builder, 20)

    # stage the taps by hand, enable both again at the next chirp
    for channel in returning:
        stage(builder, channel, taps)
    builder.later(lambda: builder.write(regs.CHAN_EN, core.all_channels))
    stream_settled(builder)
    stream_rounds(builder, 2)
    boundary = builder.cycle
    builder.round(1)
    stream_rounds(builder, 10)
    for address in (regs.ACTIVE_EN, regs.PENDING, regs.GENERATION):
        builder.later(lambda address=address: builder.read(address))
    stream_while(builder, lambda: builder.backlog)
    check_reenable(builder, boundary, returning, taps)


# enable, zero fill


FILL_TAPS = pack(0, 64, 128, 64, 1024, 0)


def stage_all(builder, word, channels):
    """Stage one set on several channels by hand while the estimator is parked."""
    builder.later(lambda: builder.write(regs.COEF_SET0, word & 0xFFFFFFFF))
    builder.later(lambda: builder.write(regs.COEF_SET1, word >> 32))
    for channel in channels:
        builder.later(lambda channel=channel: builder.write(regs.COEF_STAGE, channel))


def chirp_in(builder, enables):
    """Write CHAN_EN while the stream runs, and take it at a chirp two rounds after it
    has surely landed, so that every channel it enables has a full delay line."""
    builder.later(lambda: builder.write(regs.CHAN_EN, enables))
    stream_settled(builder)
    stream_rounds(builder, 2)
    builder.round(1)
    stream_rounds(builder, 2)


def chirp_after_pause(builder, enables, rounds):
    """Land CHAN_EN in a stream pause, then chirp after the given number of rounds."""
    quiet_write(builder, regs.CHAN_EN, enables)
    stream_rounds(builder, rounds)
    builder.round(1)
    stream_rounds(builder, 2)


def read_fill(builder, filled):
    """Read ACTIVE_EN and ZERO_FILL, clear ZERO_FILL and read it again."""
    core = builder.core
    check(core.active_en == core.chan_en, f"{builder.name}: ACTIVE_EN differs from CHAN_EN")
    check(core.zero_fill == filled,
          f"{builder.name}: ZERO_FILL is {core.zero_fill:#06x}, not {filled:#06x}")
    builder.later(lambda: builder.read(regs.ACTIVE_EN))
    builder.later(lambda: builder.read(regs.ZERO_FILL))
    builder.later(lambda: builder.write(regs.ZERO_FILL, core.all_channels))
    builder.later(lambda: builder.read(regs.ZERO_FILL))
    stream_while(builder, lambda: builder.backlog)


def bits(*channels):
    return sum(1 << channel for channel in channels)


def fill_part(builder, context):
    channels = context.channels
    slots = builder.slots
    core = builder.core
    every = core.all_channels
    lower = (1 << (channels // 2)) - 1
    upper = every & ~lower
    builder.fill_start = builder.cycle

    # give every channel taps that show x1 and x2
    stage_all(builder, FILL_TAPS, range(channels))
    stream_settled(builder)
    builder.round(1)
    stream_rounds(builder, 2)
    read_fill(builder, every)

    # enable slot 0 and the last slot 0 to 3 rounds before a chirp
    ends = bits(0, channels - 1)
    for rounds in range(4):
        chirp_in(builder, every & ~ends)
        chirp_after_pause(builder, every, rounds)
        read_fill(builder, ends if rounds < 2 else 0)

    # swap the enabled halves 3 to 0 rounds before a chirp
    chirp_in(builder, lower)
    for rounds in (3, 2, 1, 0):
        chirp_after_pause(builder, upper, rounds)
        read_fill(builder, upper if rounds < 2 else 0)
        chirp_in(builder, lower)

    # clear and set again an active and an inactive channel before one chirp
    active, inactive = 2, channels - 3
    chirp_in(builder, every & ~bits(inactive))
    builder.later(lambda: builder.write(regs.CHAN_EN, every))
    stream_settled(builder)
    builder.later(lambda: builder.write(regs.CHAN_EN, every & ~bits(active, inactive)))
    stream_settled(builder)
    stream_rounds(builder, 2)
    chirp_after_pause(builder, every, 1)
    read_fill(builder, bits(inactive))

    # disable a channel at the chirp that enables another
    chirp_in(builder, every & ~bits(channels - 2))
    chirp_after_pause(builder, every & ~bits(1), 0)
    read_fill(builder, bits(channels - 2))
    chirp_in(builder, every & ~bits(0))
    chirp_after_pause(builder, every & ~bits(channels - 1), 1)
    read_fill(builder, bits(0))

    # Land the enable in a pause after slot 0, then after slot 1, of a chirp round.
    # Each chirp round takes the CHAN_EN of its slot 0 sample, so the channels
    # are enabled at the next chirp, which follows at once.
    late = bits(0, 2, 4)
    for split in (1, 2):
        chirp_in(builder, every & ~late)
        builder.drive_slots(0, split, 1)
        quiet_write(builder, regs.CHAN_EN, every)
        builder.drive_slots(split, slots)
        check(core.active_en == every & ~late, f"{builder.name}: a late enable was taken")
        builder.round(1)
        stream_rounds(builder, 2)
        read_fill(builder, late)


def fill_dump_part(builder, context):
    """Enable a channel at the chirp on round 0 of a dump, with one sample in its line."""
    channels = context.channels
    slots = builder.slots
    core = builder.core
    estimator = core.estimator
    every = core.all_channels
    target = channels - 1
    builder.sources = realistic_channels(channels, context.seed)

    # disable the target, start the code, the correlators and the estimator
    chirp_in(builder, every & ~bits(target))
    quiet_write(builder, regs.CTRL, 3)
    stream_rounds(builder, 4)
    est_control(builder, 7)
    load_table(builder, context.table)
    stream_while(builder, lambda: builder.dump_rounds() < 990 or builder.backlog)

    # Drive rounds without the last slot while CHAN_EN lands, then one full round
    # 1,023, so that the target loads one sample before the chirp.
    stream_while(builder, lambda: builder.cycle + MARGIN < builder.next_op)
    write = builder.write(regs.CHAN_EN, every)
    while builder.dump_rounds() < 1023:
        builder.drive_slots(0, slots - 1)
    check(builder.cycle > write.cycle + LATEST + MARGIN,
          f"{builder.name}: the enable lands after the last short round")
    builder.round(0)
    builder.round(1)
    check(core.current_round.number == 0 and core.current_round.in_dump,
          f"{builder.name}: the enabling chirp is not round 0 of a dump")
    stream_while(builder, lambda: len(builder.dumps()) < 2)
    builder.streaming = False
    stream_while(builder, lambda: estimator.busy)

    # read the record flags and ZERO_FILL, park, read the counters
    history_slot = builder.dumps()[1][1]
    fields = split_record(core.record_word(target, history_slot))
    check(fields["mixed"] and fields["en_all"],
          f"{builder.name}: the record of channel {target} is not mixed and enabled")
    kinds = [kind for _, channel, kind in estimator.paths if channel == target]
    check(kinds[-2:] == ["SKIP", "PRED"],
          f"{builder.name}: channel {target} went {kinds} through the passes")
    for channel in (target - 1, target):
        flag_word(builder, channel, history_slot)
    read_fill(builder, bits(target))
    est_control(builder, 3)
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT):
        builder.later(lambda address=address: builder.read(address))
    stream_while(builder, lambda: builder.backlog)
    builder.progress(f"  {builder.name}: channel {target} enabled with one sample in its line "
                     f"at round 0 of dump 1, record mixed, passes {', '.join(kinds).lower()}")


def case_enable(context):
    builder = context.builder("enable")
    enable_part(builder, context)
    separate_parts(builder)
    second = context.part(1)
    reenable_part(builder, second)
    fill_part(builder, second)
    fill_dump_part(builder, second)
    builder.finish()
    return builder


# enable_sweep


SWEEP_OFFSETS = (-1, 0, 1, 2)


def sweep_step(builder, enables, offset, waiting=False):
    """Land CHAN_EN offset cycles from the slot-0 sample k of a chirp round, chirp
    again one round later and return k. With waiting, CHAN_EN already holds an
    enable that the first chirp is to take."""
    name = builder.name
    core = builder.core
    slots = builder.slots
    before = core.chan_en
    check(waiting != (core.active_en == before),
          f"{name}: ACTIVE_EN {core.active_en:#06x}, CHAN_EN {before:#06x} before the sweep write")

    # issue the write on an hclk edge clear of the clk edges
    at, landing = builder.clocks.exact_write(max(builder.cycle + MARGIN + slots, builder.next_op))
    stream_while(builder, lambda: builder.cycle + MARGIN + slots <= at)
    builder.write(regs.CHAN_EN, enables, at=at, landing=landing)

    # Move the chirp round with a gap of fewer than S cycles two rounds ahead, so
    # that no pause starts and slot S-1 of the round before still falls in k-1.
    chirp = landing - offset
    align_round(builder, chirp - 2 * slots)
    stream_rounds(builder, 2)
    check(builder.cycle == chirp, f"{name}: chirp round misplaced")
    builder.round(1)
    taken = enables if offset <= 0 else before
    check(core.active_en == taken,
          f"{name}: CHAN_EN landing at {offset_name(offset)} gives ACTIVE_EN {core.active_en:#06x}, "
          f"not {taken:#06x}")
    builder.round(1)
    stream_rounds(builder, 2)
    read_fill(builder, enables & ~before)
    return chirp


def slot_one_step(builder, channel):
    """Enable a slot-1 channel at a chirp without making it live in the chirp round."""
    name = builder.name
    core = builder.core
    every = core.all_channels
    lane = channel & 1

    # disable the channel, then set it in CHAN_EN some rounds ahead of the chirp
    base = every & ~bits(channel)
    chirp_in(builder, base)
    builder.later(lambda: builder.write(regs.CHAN_EN, every))
    stream_settled(builder)

    # Clear it again in k+1. The chirp enables the sample of k+1 from CHAN_EN of k,
    # while neither CHAN_EN nor ACTIVE_EN holds the channel in k+1.
    chirp = sweep_step(builder, base, 1, waiting=True)
    sample = next(sample for sample in core.cx if sample.cycle == chirp + 1)
    check(sample.slot == 1 and sample.enable[lane] and not sample.live[lane],
          f"{name}: the sample of channel {channel} in cycle {sample.cycle} is live "
          f"{sample.live[lane]} and enabled {sample.enable[lane]}, not 0 and 1")


def case_enable_sweep(context):
    builder = context.builder("enable_sweep")
    channels = context.channels
    core = builder.core
    every = core.all_channels
    lane0 = bits(0, 2, channels - 2)
    lane1 = bits(1, 3, channels - 1)
    swept = lane0 | lane1
    builder.sources = [Pattern("random", context.seed * 100 + channel)
                       for channel in range(channels)]

    # give the swept channels taps that show x1 and x2
    builder.idle(32)
    stage_all(builder, FILL_TAPS, sorted(channel for channel in range(channels)
                                         if swept >> channel & 1))
    stream_settled(builder)
    builder.round(1)
    stream_rounds(builder, 2)
    read_fill(builder, every)
    builder.fill_start = builder.cycle

    # enable, disable, and swap the lanes, landing in k-1 to k+2 each
    steps = (("enable", every & ~swept, every),
             ("disable", every, every & ~swept),
             ("swap", every & ~lane0, every & ~lane1))
    for kind, base, enables in steps:
        for offset in SWEEP_OFFSETS:
            if core.chan_en != base or core.active_en != base:
                chirp_in(builder, base)
            sweep_step(builder, enables, offset)
            builder.progress(f"  {builder.name}: {kind} lands at {offset_name(offset)}")

    # enable channels 2 and 3 in slot 1 without making them live (DR-17 R1)
    for channel in (2, 3):
        slot_one_step(builder, channel)
        builder.progress(f"  {builder.name}: channel {channel} enabled, not live, at k+1")
    builder.finish()
    return builder


# fill_irq


def read_irq(builder, status, filled):
    """Read IRQ_STATUS and ZERO_FILL, which must hold the given values, and check irq."""
    name = builder.name
    core = builder.core
    check(core.irq_status == status,
          f"{name}: IRQ_STATUS is {core.irq_status:#04x}, not {status:#04x}")
    check(core.zero_fill == filled,
          f"{name}: ZERO_FILL is {core.zero_fill:#06x}, not {filled:#06x}")
    builder.later(lambda: builder.read(regs.IRQ_STATUS))
    builder.later(lambda: builder.read(regs.ZERO_FILL))
    builder.later(lambda: builder.irq())
    stream_while(builder, lambda: builder.backlog)


def write_irq(builder, address, data):
    """Write a register while the stream runs, read it back and check irq."""
    builder.later(lambda: builder.write(address, data))
    builder.later(lambda: builder.read(address))
    builder.later(lambda: builder.irq())
    stream_while(builder, lambda: builder.backlog)


def fill_step(builder, channel, address, data, late):
    """Give a channel one fill mark and land a W1C write of address exactly in the
    cycle of that mark, or late cycles after it. Return the mark's cycle."""
    name = builder.name
    core = builder.core
    slots = builder.slots
    every = core.all_channels

    # disable the channel, then set it in CHAN_EN in a pause
    chirp_in(builder, every & ~bits(channel))
    quiet_write(builder, regs.CHAN_EN, every)

    # start the W1C on an hclk edge clear of the clk edges
    at, landing = builder.clocks.exact_write(max(builder.cycle + MARGIN, builder.next_op))
    builder.write(address, data, at=at, landing=landing)

    # The channel loads one sample in the round before the chirp, so its sample in the
    # chirp round is filtered with x2 as zero. Its mark sets the registers at the end of
    # the sample's P1 cycle, which is the cycle before the landing when late is 0.
    mark = landing - 1 - late
    chirp = mark - 2 - channel // 2
    builder.idle_until(chirp - slots)
    builder.round()
    builder.round(1)
    stream_rounds(builder, 2)
    marks = [cycle for other in range(builder.channels)
             for cycle in builder.events(f"fill{other}", chirp - slots, builder.cycle)]
    check(marks == [mark], f"{name}: fill marks {marks} around the chirp at {chirp}, not [{mark}]")
    when = "in the cycle of" if late == 0 else f"{late} cycle after"
    builder.progress(f"  {name}: write of {address:#06x} takes effect {when} the fill mark of "
                     f"channel {channel}, cycle {mark}")
    return mark


def case_fill_irq(context):
    builder = context.builder("fill_irq")
    name = builder.name
    channels = context.channels
    core = builder.core
    every = core.all_channels
    targets = (5, channels - 6, 0, channels - 1)
    builder.sources = [Pattern("random", context.seed * 100 + channel)
                       for channel in range(channels)]

    # read the map revision and the interrupt registers at reset
    builder.idle(32)
    for address in (regs.ID, regs.IRQ_STATUS, regs.IRQ_ENABLE):
        builder.later(lambda address=address: builder.read(address))
    builder.settle_bus()

    # give the targets taps that show x1 and x2, fill every channel after the reset
    stage_all(builder, FILL_TAPS, targets)
    stream_settled(builder)
    builder.round(1)
    stream_rounds(builder, 2)
    read_irq(builder, regs.IRQ_ZERO_FILL, every)

    # enable bit 4 alone while it is set, then clear ZERO_FILL, which keeps it
    write_irq(builder, regs.IRQ_ENABLE, 0xFFFF_FFF0)
    check(core.irq_level(builder.cycle), f"{name}: irq low with bit 4 enabled and set")
    builder.later(lambda: builder.write(regs.ZERO_FILL, every))
    stream_settled(builder)
    read_irq(builder, regs.IRQ_ZERO_FILL, 0)

    # clear bit 4 in the cycle of a fill mark, which wins, then in the cycle after
    fill_step(builder, targets[0], regs.IRQ_STATUS, regs.IRQ_ZERO_FILL, 0)
    read_irq(builder, regs.IRQ_ZERO_FILL, bits(targets[0]))
    fill_step(builder, targets[1], regs.IRQ_STATUS, 0xFFFF_FFFF, 1)
    read_irq(builder, 0, bits(*targets[:2]))
    builder.later(lambda: builder.write(regs.ZERO_FILL, every))
    stream_settled(builder)
    read_irq(builder, 0, 0)

    # clear ZERO_FILL in the cycle of a fill mark, which sets bit 4 and keeps its own bit
    fill_step(builder, targets[2], regs.ZERO_FILL, bits(targets[2]), 0)
    read_irq(builder, regs.IRQ_ZERO_FILL, bits(targets[2]))
    builder.later(lambda: builder.write(regs.ZERO_FILL, every))
    stream_settled(builder)
    read_irq(builder, regs.IRQ_ZERO_FILL, 0)

    # clear bit 4 away from fill marks, then ZERO_FILL in the cycle after a mark
    builder.later(lambda: builder.write(regs.IRQ_STATUS, regs.IRQ_ZERO_FILL))
    stream_settled(builder)
    read_irq(builder, 0, 0)
    fill_step(builder, targets[3], regs.ZERO_FILL, every, 1)
    read_irq(builder, regs.IRQ_ZERO_FILL, 0)

    # take bit 4 off irq with the other enables on, then enable all five
    write_irq(builder, regs.IRQ_ENABLE, 0xF)
    check(not core.irq_level(builder.cycle), f"{name}: irq high with bit 4 disabled")
    write_irq(builder, regs.IRQ_ENABLE, 0x1F)

    # reset the fabric alone while bit 4 is set and enabled
    builder.settle_bus()
    wait_bus(builder)
    start = builder.fabric_reset(6)
    stream_while(builder, lambda: builder.cycle < start + 4 * 6 + IRQ_LEAD + MARGIN)
    for address in (regs.IRQ_ENABLE, regs.ID):
        builder.later(lambda address=address: builder.read(address))
    read_irq(builder, regs.IRQ_ZERO_FILL, 0)

    # reset the core alone while bit 4 is set and enabled, with the stream stopped
    builder.streaming = False
    builder.settle_bus()
    wait_bus(builder)
    start = builder.core_reset(40)
    builder.idle_until(start + 40 + 4)
    builder.later(lambda: builder.read(regs.IRQ_ENABLE))
    read_irq(builder, 0, 0)

    # fill every channel again, which sets bit 4 with its enable cleared
    builder.streaming = True
    stream_rounds(builder, 3)
    read_irq(builder, regs.IRQ_ZERO_FILL, every)
    builder.finish()
    return builder


# gaps


def gaps_part(builder, context):
    channels = context.channels
    slots = builder.slots
    rng = random.Random(context.seed)
    builder.sources = [Channel(int((0.7 + 0.05 * c) * 65536), rng.getrandbits(32), 0, 0,
                               8000, 16, 200 + c) for c in range(channels)]
    builder.lag = 0

    builder.idle(32)
    builder.write(regs.CODE_LAG, 0)
    builder.idle(SPACING)
    builder.write(regs.CTRL, 3)
    builder.idle(SPACING)

    # Stream one dump with bubbles and odd gaps, restarting the code at every slot
    # phase. Gaps of a round or more are pauses, shorter ones are not.
    phases = list(range(slots))
    gaps = {150: 13, 400: 29, 600: 3, 800: 7}
    count = 0
    while builder.dump_rounds() < 1024:
        bubbles = ()
        if rng.getrandbits(4) == 0:
            bubbles = (1 + rng.getrandbits(8) % (slots - 1),)
        if count == 512:
            # switch to lag 255 for the second half
            builder.lag = 255
            quiet_write(builder, regs.CODE_LAG, 255)
        if phases and count > 20 + 55 * (slots - len(phases)) and builder.chips \
                and builder.chips[-1] == 0:
            phase = phases.pop(0)
            builder.drive_slots(0, phase + 1, 0, bubbles)
            quiet_write(builder, regs.CTRL, 2)
            quiet_write(builder, regs.CTRL, 3)
            builder.drive_slots(phase + 1, slots)
        elif count in gaps:
            builder.round(0, bubbles)
            builder.idle(gaps[count])
        elif count == 250:
            builder.drive_slots(0, 3)
            builder.idle(5)
            builder.tick(1, 0, 1, builder.round_values[3])
            builder.drive_slots(4, slots)
        else:
            builder.round(1 if count in (300, 700) else 0, bubbles)
        count += 1
    check(not phases, "gaps: code restart phases left over")

    # read the records, which hold the references of both lags
    builder.idle(200)
    for channel in (0, 1, slots - 1, slots, channels - 2, channels - 1):
        read_record(builder, channel, 0)
    builder.later(lambda: builder.read(regs.STATUS))
    builder.drain()


# gaps, stream pauses


PAUSE_LAGS = (100, 20)


def pause_sources(channels, seed):
    rng = random.Random(seed)
    return [Channel(int((0.8 + 0.4 * rng.getrandbits(16) / 65536) * 65536), rng.getrandbits(32),
                    0, 0, 2048, 50, seed * 100 + channel) for channel in range(channels)]


def prompt_power(core, channel, history_slot):
    fields = split_record(core.record_word(channel, history_slot))
    return fields["PI"] ** 2 + fields["PQ"] ** 2


def unsettled_power(core, start, channel):
    """Return the prompt power of the 1,024 rounds from the round that starts in
    cycle start, settling rounds included, as a dump without settling would sum it."""
    lane, slot = channel & 1, channel >> 1
    total_i = total_q = 0
    rounds = 0
    samples = iter(core.cx)
    for sample in samples:
        if sample.cycle == start:
            break
    else:
        raise ModelError(f"no sample starts a round in cycle {start}")
    while True:
        if sample.first:
            rounds += 1
            if rounds > ROUNDS_PER_DUMP:
                break
        if sample.slot == slot:
            x_i, x_q = (value >> 6 for value in sample.output[lane])
            sign = -1 if sample.round.chips[1] else 1
            total_i += sign * x_i
            total_q += sign * x_q
        sample = next(samples)
    return total_i ** 2 + total_q ** 2


def check_pause(builder, twin, powers):
    """Check the dumps that span a pause, with the prompt powers of their records, against
    the same dumps without it."""
    core = builder.core
    name = builder.name
    counted = core.log["counted"][builder.counted_base:]
    for dump, lag in enumerate(PAUSE_LAGS):
        ratios = []
        for channel in range(builder.channels):
            paused = powers[dump][channel]
            clean = prompt_power(twin.core, channel, dump)
            check(9801 * clean <= 10000 * paused <= 10201 * clean,
                  f"{name}: paused dump {dump} at CODE_LAG {lag}, channel {channel} has prompt "
                  f"power {paused}, not within 1% of {clean} in magnitude without the pause")
            unsettled = unsettled_power(core, counted[ROUNDS_PER_DUMP * dump], channel)
            ratios.append((unsettled / clean) ** 0.5)
        low = 1 - sum(ratios) / len(ratios)
        builder.progress(f"  {name}: paused dump {dump} at CODE_LAG {lag} within 1% of the same "
                         f"dump without the pause; without settling {100 * low:.1f}% low")
        if lag == 100:
            check(0.07 <= low <= 0.13,
                  f"{name}: without settling paused dump {dump} would be {100 * low:.1f}% low, "
                  f"not about 10%")
        else:
            check(low >= 0.02,
                  f"{name}: without settling paused dump {dump} would be only {100 * low:.1f}% low")


def pause_part(builder, context, pauses=True):
    channels = context.channels
    slots = builder.slots
    core = builder.core
    estimator = core.estimator
    builder.sources = pause_sources(channels, context.seed)
    first_lag, second_lag = PAUSE_LAGS
    builder.loop_delay = first_lag * slots
    passes = len(core.log.get("update_done", ()))

    builder.idle(32)
    builder.write(regs.CODE_LAG, first_lag)
    wait_bus(builder)
    builder.write(regs.IRQ_ENABLE, 0xF)
    wait_bus(builder)
    start_estimator(builder)
    load_table(builder, context.table)

    # pause dump 0 between rounds for three loop delays
    stream_while(builder, lambda: builder.dump_rounds() < 352)
    if pauses:
        builder.idle(3 * builder.loop_delay)
    stream_while(builder, lambda: builder.dump_rounds() < ROUNDS_PER_DUMP)

    # Shorten the loop delay and CODE_LAG together, then pause dump 1 and pause
    # again before its settling rounds are over.
    for channel in (0, 7, 11):
        read_record(builder, channel, 0, (1, 2))
    quiet_write(builder, regs.CODE_LAG, second_lag)
    builder.loop_delay = second_lag * slots
    stream_while(builder, lambda: builder.dump_rounds() < ROUNDS_PER_DUMP + 512)
    if pauses:
        builder.idle(6 * builder.loop_delay)
        stream_rounds(builder, second_lag)
        builder.idle(3 * builder.loop_delay)
    stream_while(builder, lambda: builder.dump_rounds() < 2 * ROUNDS_PER_DUMP)
    builder.streaming = False
    stream_while(builder, lambda: len(core.log.get("update_done", ())) < passes + 2)

    # take the sets staged on dump 1 at a chirp
    builder.streaming = True
    builder.round(1)
    stream_rounds(builder, 30)
    builder.streaming = False
    for channel in (0, 7, 11):
        read_record(builder, channel, 1, (1, 2))
    flag_word(builder, 0, 1)
    for address in (regs.PENDING, regs.GENERATION, regs.STATUS):
        builder.later(lambda address=address: builder.read(address))
    est_control(builder, 3)
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT):
        builder.later(lambda address=address: builder.read(address))
    for channel in (0, 11):
        for word in (0, 1):
            builder.later(lambda channel=channel, word=word:
                          builder.read(state_address(channel, word, 0)))
    stream_while(builder, lambda: builder.backlog)
    check(len(builder.dumps()) == 2 and estimator.meas_count == 2 * channels,
          f"{builder.name}: both paused dumps must be measured on every channel")


def frame_part(builder, context):
    """Enable channels in the pause between frames and chirp in the first, second and
    third round of the next frame, all within its settling rounds."""
    channels = context.channels
    core = builder.core
    every = core.all_channels
    framed = bits(0, 7, channels - 1)
    builder.fill_start = builder.cycle
    builder.streaming = True

    # give the framed channels taps that show x1 and x2
    stage_all(builder, FILL_TAPS, (0, 7, channels - 1))
    stream_settled(builder)
    builder.round(1)
    stream_rounds(builder, 2)
    read_fill(builder, every)

    for chirp_round in (1, 2, 3):
        chirp_in(builder, every & ~framed)
        read_fill(builder, 0)
        chirp_after_pause(builder, every, chirp_round - 1)
        check(core.current_round.settling, f"{builder.name}: frame chirp after its settling rounds")
        read_fill(builder, framed if chirp_round < 3 else 0)
    builder.streaming = False


# Seed of the short dumps' sources at each channel count. Each gives the pass one set
# rotated from the second quadrant within a few LSBs of a gain rounding edge.
SHORT_DUMP_SEEDS = {12: 62, 16: 44}


def short_rounds(builder, count, last_slots=2, spread=0):
    """Drive count rounds of two samples, rx_first out of turn, the last one with
    last_slots samples. Spread idle cycles go one at a time between the first rounds,
    which moves the last round later without a pause."""
    for index in range(count):
        if index < spread:
            builder.tick()
        builder.drive_slots(0, last_slots if index == count - 1 else 2)


def record_clear(builder, starts, first_round):
    """Return True when the records of a round starting at first_round meet no
    estimator history read of the pass with these channel starts."""
    writes = range(first_round + 11, first_round + 11 + builder.slots)
    return not any(start + 1 <= cycle <= start + 5 for start in starts for cycle in writes)


def short_dump_part(builder, context):
    """Dumps shortened by rx_first out of turn (DR-21 R8): one whose round 1,023 is cut
    short, which writes no record for the missing slots and raises no dump_done, and one
    that ends while the estimator's pass on the dump before still runs."""
    name = builder.name
    channels = context.channels
    slots = builder.slots
    core = builder.core
    estimator = core.estimator
    last = channels - 1
    builder.sources = pause_sources(channels, SHORT_DUMP_SEEDS.get(channels, 44))
    builder.short_start = builder.cycle
    builder.streaming = True

    # restart the dumps with the estimator parked, clear every status bit
    quiet_write(builder, regs.CTRL, 1)
    stream_rounds(builder, 2)
    quiet_write(builder, regs.IRQ_STATUS, 0x1F)
    quiet_write(builder, regs.CTRL, 3)
    kept = core.record_word(last, 0)
    check(kept is not None, f"{name}: no record of channel {last} in history slot 0")

    # drive dump 0 in rounds of two samples, round 1,023 too, then full rounds
    dumps = len(core.dumps)
    base = builder.dump_rounds()
    while builder.dump_rounds() < base + ROUNDS_PER_DUMP - 1:
        builder.drive_slots(0, 2)
    short_rounds(builder, 1)
    stream_rounds(builder, 4)
    check(len(core.dumps) == dumps, f"{name}: the cut dump raised dump_done")
    check(core.record_word(last, 0) == kept, f"{name}: the cut dump wrote slot {slots - 1}")
    builder.later(lambda: builder.read(regs.IRQ_STATUS))
    builder.later(lambda: builder.read(regs.STATUS))

    # start the estimator in dump 1, which runs at full rate
    est_control(builder, 7)
    stream_while(builder, lambda: len(core.dumps) == dumps)
    starts, end = predict_pass(core, *core.dumps[-1])

    # Dump 2 has rounds of two samples but a full round 1,023, so that it ends
    # inside the pass. Its records must keep clear of the pass's history reads.
    remaining = base + 3 * ROUNDS_PER_DUMP - 1 - builder.dump_rounds()
    spread = 0
    while not record_clear(builder, starts, builder.cycle + 2 * remaining + spread):
        spread += 1
    check(spread < remaining, f"{name}: no place for the records of the short dump")
    short_rounds(builder, remaining, spread=spread)
    short_rounds(builder, 1, slots)
    stream_while(builder, lambda: len(core.log.get("dump_done", ())) < dumps + 2)
    check(estimator.busy and builder.cycle < end,
          f"{name}: the short dump ended after the pass")
    dropped = builder.events("overrun", core.dumps[-1][0], builder.cycle)
    check(len(core.dumps) == dumps + 2 and dropped,
          f"{name}: the short dump's dump_done is not dropped")
    stream_while(builder, lambda: estimator.busy)

    # take the sets of the pass at a chirp
    edges = [entry for entry in estimator.edges if entry[0] > core.dumps[-2][0]]
    check(channels not in SHORT_DUMP_SEEDS or any(distance < 32 for _, _, distance in edges),
          f"{name}: no set of the pass is rotated from the second quadrant near a rounding "
          f"edge of its gains: {edges}")
    builder.round(1)
    stream_rounds(builder, 4)
    builder.streaming = False
    context.progress(f"  {name}: dump 2 of {core.dumps[-1][0] - core.dumps[-2][0]} cycles "
                     f"ends inside a pass of {end - core.dumps[-2][0]}")

    # read the status, the records around the cut, park, read the counters
    for address in (regs.IRQ_STATUS, regs.STATUS):
        builder.later(lambda address=address: builder.read(address))
    for channel in (0, last):
        flag_word(builder, channel, 0)
        flag_word(builder, channel, 2)
    est_control(builder, 3)
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT):
        builder.later(lambda address=address: builder.read(address))
    stream_while(builder, lambda: builder.backlog)


def case_gaps(context):
    builder = context.builder("gaps")
    gaps_part(builder, context)
    separate_parts(builder)
    second = context.part(1)
    pause_part(builder, second)
    frame_part(builder, second)
    powers = [[prompt_power(builder.core, channel, dump) for channel in range(builder.channels)]
              for dump in range(len(PAUSE_LAGS))]
    short_dump_part(builder, second)
    builder.finish()

    # Compare the paused dumps with the second part run alone without pauses, which
    # starts from the same reset state. The planning run has no table list and skips it.
    if second.table is not None:
        twin = Context(second.channels, second.landing, lambda text: None, second.seeds)
        twin_builder = twin.builder("gaps")
        pause_part(twin_builder, twin, pauses=False)
        twin_builder.finish()
        check_pause(builder, twin_builder, powers)
    return builder


# limits


def case_limits(context):
    builder = context.builder("limits")
    channels = context.channels
    core = builder.core
    sources = realistic_channels(channels, context.seed)
    sources[2] = Pattern("full", context.seed + 2)
    sources[3] = Pattern("tie", context.seed + 3)
    sources[4] = Pattern("code", context.seed + 4)
    turn = 1 << 32
    # Give one channel a fast negative rate, so that its phase estimate
    # crosses -0.5 turn between the two passes.
    sources[5] = Channel(int(1.9 * 65536), int(-0.44 * turn) % turn, -int(0.1 * turn) // 1024,
                         1 << 16, 2048, 150, context.seed + 5)
    sources[6] = Channel(60000, int(0.3 * turn), 0, int(1.3 * 65536), 2048, 150,
                         context.seed + 6)
    builder.sources = sources
    builder.lag = 2
    chirps = {4, 1024, 2048}
    builder.chirp_rule = lambda index: builder.dump_rounds() in chirps

    # stage large taps and gains, and rounding ties, by hand
    builder.idle(32)
    builder.later(lambda: builder.write(regs.CODE_LAG, 3))
    builder.later(lambda: builder.write(regs.IRQ_ENABLE, 0xF))
    stage(builder, 2, pack(255, 511, -512, 511, 2047, -2048))
    stage(builder, 3, pack(0, 1, 0, 0, 512, -512))
    stage(builder, 7, pack(128, -512, -512, -512, -2048, -2048))
    builder.settle_bus()
    quiet_write(builder, regs.CTRL, 3)
    stream_while(builder, lambda: builder.dump_rounds() < 5)
    est_control(builder, 7)
    load_table(builder, context.table)

    # stream two dumps, chirping on round 0 of each
    phases = []

    def watching(condition):
        def test():
            if len(core.log.get("update_done", ())) > len(phases):
                phases.append(signed(core.state[8 * 5 + 1], 24))
            return condition()
        return test

    stream_while(builder, watching(lambda: builder.dump_rounds() < 2048 + 24))
    builder.streaming = False
    stream_while(builder, watching(lambda: len(phases) < 2))
    for history_slot in (0, 1):
        for channel in (2, 3, 4, 7):
            read_record(builder, channel, history_slot)
    builder.later(lambda: builder.read(regs.IRQ_STATUS))
    est_control(builder, 3)
    for channel in (5, 6):
        for word in (0, 1):
            for half_word in (0, 1):
                builder.later(lambda channel=channel, word=word, half_word=half_word:
                              builder.read(state_address(channel, word, half_word)))
    stream_while(builder, lambda: builder.backlog)

    # saturate I of lane 1 at both ends: full-scale samples on channel 3 with g = 2
    builder.sources[3] = Pattern("full", context.seed + 13)
    stage(builder, 3, pack(0, 256, 0, 0, 2047, 0))
    builder.streaming = True
    stream_settled(builder)
    builder.round(1)
    stream_rounds(builder, 40)
    builder.streaming = False
    builder.finish()
    lane_one = [sample.output[1][0] for sample in core.cx if sample.slot == 1]
    check(-32768 in lane_one[-40:] and 32767 in lane_one[-40:],
          "limits: channel 3 does not saturate at both ends")

    # check that the phase wrapped and a delay index clamped
    check(core.log.get("clamp"), "limits: no delay index was clamped")
    check(phases[0] < -(3 << 21) and phases[1] > 3 << 21,
          f"limits: theta does not cross -0.5 turn: {phases}")
    return builder


# reset_fabric


def case_reset_fabric(context):
    builder = context.builder("reset_fabric")
    channels = context.channels
    core = builder.core
    builder.sources = realistic_channels(channels, context.seed)
    builder.lag = 2
    builder.chirp_rule = lambda index: index == 0

    builder.idle(32)
    builder.later(lambda: builder.write(regs.CODE_LAG, 3))
    builder.later(lambda: builder.write(regs.IRQ_ENABLE, 0xF))
    builder.settle_bus()
    quiet_write(builder, regs.CTRL, 3)
    stream_rounds(builder, 30)

    # reset the fabric in mid-traffic, then access in the first cycle after
    start = builder.fabric_reset(6)
    builder.read(regs.CTRL, at=start + 24)
    stream_rounds(builder, 30)

    # write the words the pass reads, start the estimator, write the rest
    used = context.table or []
    load_table(builder, context.table)
    est_control(builder, 7)
    load_table(builder, [index for index in range(256) if index not in used])
    stream_while(builder, lambda: not core.dumps)

    # cut a table write by a fabric reset in each cycle, near the estimator's reads
    held = builder.backlog
    builder.backlog = []
    starts, _ = predict_pass(core, *core.dumps[0])
    for offset, channel_start in enumerate(starts):
        at = max(channel_start + 221 - 40, builder.next_op, builder.cycle + MARGIN)
        stream_while(builder, lambda: builder.cycle + MARGIN + builder.slots < at)
        index = used[offset % len(used)] if used else offset
        builder.cut_write(table_address(index), TABLE[index], offset, at=at)
    builder.backlog = held

    # In the next pass, cut new table writes that the core has taken, aimed at
    # the estimator's table reads, and read another word as soon as hresetn rises.
    stream_while(builder, lambda: len(core.dumps) < 2)
    builder.streaming = False
    held = builder.backlog
    builder.backlog = []
    starts, end = predict_pass(core, *core.dumps[1])
    read_words = used or table_reads(builder)
    written = {(op.address - regs.TABLE_BASE) >> 2 for op in builder.ops
               if op.kind == WRITE and regs.TABLE_BASE <= op.address < regs.STATE_BASE
               and op.cycle + LATEST < builder.cycle}
    spare = sorted(written - set(read_words))
    measured = [channel for channel in range(channels)
                if (starts + [end])[channel + 1] - starts[channel] == 238]
    check(len(measured) >= 6, "reset_fabric: too few measured channels in the second pass")
    for count, channel in enumerate(measured[:min(12, len(measured) - 3)]):
        at = max(starts[channel] + 222 - 13, builder.next_op, builder.cycle + MARGIN)
        builder.idle_until(at - MARGIN)
        index = spare[(5 * count) % len(spare)]
        builder.served_cut(table_address(index), ~TABLE[index], 2 + count % 4, at=at)
        builder.read(table_address(read_words[count % len(read_words)]), at=at + 1)

    # refuse a state write at once while the pass runs
    state_channel = measured[-3]
    at = max(starts[measured[-2]], builder.next_op, builder.cycle + MARGIN)
    builder.idle_until(at - MARGIN)
    builder.write(state_address(state_channel, 0, 0), 0x00C0FFEE, at=at)
    builder.read(regs.STATUS, at=at + SPACING)
    check(at + SPACING + LATEST + MARGIN < end, "reset_fabric: STATUS read after the pass")
    builder.backlog = held

    # read back the whole table, park, read the state word
    stream_while(builder, lambda: builder.backlog)
    for index in range(256):
        builder.later(lambda index=index: builder.read(table_address(index)))
    builder.later(lambda: builder.read(regs.MEAS_COUNT))
    est_control(builder, 3)
    builder.later(lambda: builder.read(state_address(state_channel, 0, 0)))
    stream_while(builder, lambda: builder.backlog)
    builder.finish()
    return builder


# reset_both


def reset_both_part(builder, context):
    channels = context.channels
    slots = builder.slots
    rng = random.Random(context.seed)
    builder.sources = realistic_channels(channels, context.seed)
    builder.lag = 2
    builder.idle(32)

    for core_length, fabric_length in ((32, 4), (32, 8), (32, 12), (34, 5)):
        # set a random state: lag, enables, a staged set, maybe the estimator
        lag = rng.getrandbits(8)
        enables = rng.getrandbits(channels) | 1
        builder.later(lambda lag=lag: builder.write(regs.CODE_LAG, lag))
        builder.later(lambda enables=enables: builder.write(regs.CHAN_EN, enables))
        stage(builder, rng.getrandbits(8) % channels, pack(0, 256, 0, 0, 900, 300))
        builder.settle_bus()
        quiet_write(builder, regs.CTRL, 3)
        if rng.getrandbits(1):
            est_control(builder, 7)
            builder.settle_bus()
        chirp_at = 2 + rng.getrandbits(4)
        builder.chirp_rule = lambda index, base=builder.round_count(), at=chirp_at: index - base == at
        for _ in range(40 + rng.getrandbits(6)):
            bubbles = (rng.getrandbits(8) % slots,) if rng.getrandbits(2) == 0 else ()
            builder.round(None, bubbles)
        stream_while(builder, lambda: builder.backlog or builder.cycle <= builder.quiet_until)

        # reset both domains inside a round, traffic running through
        offset = slots // 2
        stream_while(builder, lambda: builder.cycle + MARGIN + 2 * slots < builder.next_op)
        start = builder.cycle + slots * (MARGIN // slots + 2) + offset
        builder.both_resets(core_length, fabric_length, at=start)
        release = max(start + core_length, start + 4 * fabric_length)
        builder.read_either(regs.CHAN_EN, at=release)
        stream_until(builder, start + core_length + 2)
        check(builder.cycle == start + core_length + 2, "reset_both: first sample misplaced")
        stream_rounds(builder, 20)
        for address in (regs.CTRL, regs.CHAN_EN, regs.ACTIVE_EN, regs.CODE_LAG,
                        regs.PENDING, regs.GENERATION, regs.STATUS):
            builder.later(lambda address=address: builder.read(address))
        stream_while(builder, lambda: builder.backlog)
        builder.idle(20)


# reset_both, core reset


def reset_core_part(builder, context):
    name = builder.name
    channels = context.channels
    slots = builder.slots
    builder.sources = realistic_channels(channels, context.seed)
    builder.lag = 2

    # set up a state that differs from reset everywhere
    builder.idle(32)
    builder.later(lambda: builder.write(regs.CODE_LAG, 2))
    builder.later(lambda: builder.write(regs.CHAN_EN, builder.core.all_channels & ~0x80))
    builder.later(lambda: builder.write(regs.IRQ_ENABLE, 0xF))
    stage(builder, 0, pack(3, 250, 9, -3, 900, -300))
    stage(builder, 3, pack(40, 200, 60, -4, 1300, 500))
    builder.later(lambda: builder.write(regs.CTRL, 3))
    est_control(builder, 7)
    builder.settle_bus()

    # stream with a chirp that takes the staged sets
    builder.rounds(4)
    builder.round(1)
    builder.rounds(40)
    builder.later(lambda: builder.read(regs.GENERATION))
    builder.later(lambda: builder.read(regs.ACTIVE_EN))
    builder.later(lambda: builder.read(regs.PENDING))
    builder.later(lambda: builder.read(regs.CTRL))
    for _ in range(120):
        builder.round()
    builder.drain()
    builder.rounds(20)

    # reset the core in mid-round, traffic running through it
    start = builder.cycle + slots * (MARGIN // slots + 1) + slots // 2
    builder.core_reset(40, at=start)
    end = start + 40
    builder.read_either(regs.ID, at=end)
    stream_until(builder, end + 2)
    check(builder.cycle == end + 2, f"{name}: first sample after the core reset misplaced")
    builder.rounds(30)

    # read every register back at its reset value
    for address in (regs.CTRL, regs.CHAN_EN, regs.ACTIVE_EN, regs.CODE_LAG, regs.STATUS,
                    regs.IRQ_STATUS, regs.IRQ_ENABLE, regs.COEF_SET0, regs.COEF_SET1,
                    regs.PENDING, regs.GENERATION, regs.UPDATE_CYC, regs.MEAS_COUNT,
                    regs.PRED_COUNT):
        builder.later(lambda address=address: builder.read(address))
    while builder.backlog:
        builder.round()
    builder.rounds(20)

    # restart the code after the reset
    check(builder.core.ctrl == 0, f"{name}: CTRL not cleared")
    builder.drive_slots(0, 3)
    quiet_write(builder, regs.CTRL, 1)
    builder.drive_slots(3, slots)
    builder.rounds(60)


# reset_both, zero fill


def reset_fill_part(builder, context):
    channels = context.channels
    core = builder.core
    every = core.all_channels
    waiting = bits(channels - 2)
    builder.fill_start = builder.cycle

    # stage taps that show x1 and x2, clear the fills of the last core reset
    stage_all(builder, FILL_TAPS, (channels - 2,))
    stream_settled(builder)
    builder.round(1)
    stream_rounds(builder, 2)
    read_fill(builder, every)

    # reset the fabric while an enable waits in a pause, then chirp
    chirp_in(builder, every & ~waiting)
    quiet_write(builder, regs.CHAN_EN, every)
    wait_bus(builder)
    start = builder.fabric_reset(6)
    builder.idle_until(start + 4 * 6 + 8)
    builder.round(1)
    stream_rounds(builder, 2)
    read_fill(builder, waiting)

    # reset the core while an enable waits
    chirp_in(builder, every & ~waiting)
    builder.later(lambda: builder.write(regs.CHAN_EN, every))
    stream_settled(builder)
    builder.settle_bus()
    wait_bus(builder)
    start = builder.core_reset(40)
    builder.idle_until(start + 40 + 4)

    # stage taps on the reset sets and chirp in the first round
    stage_all(builder, FILL_TAPS, (0, 1, channels - 2, channels - 1))
    builder.settle_bus()
    builder.round(1)
    stream_rounds(builder, 3)
    read_fill(builder, every)


def case_reset_both(context):
    builder = context.builder("reset_both")
    reset_both_part(builder, context)
    builder.settle_bus()
    wait_bus(builder)
    builder.begin_part()
    second = context.part(1)
    reset_core_part(builder, second)
    reset_fill_part(builder, second)
    builder.finish()
    return builder


# history


class DumpLevel:
    """Constant sample of a channel that steps with the dump number."""

    def __init__(self, builder, channel):
        self.builder = builder
        self.channel = channel

    def sample(self, chips, index, lag):
        dump = self.builder.dump_rounds() // ROUNDS_PER_DUMP
        level = 64 * (1 + (dump + self.channel) % 3)
        return level, -level


def case_history(context):
    builder = context.builder("history")
    channels = context.channels
    core = builder.core
    slots = builder.slots
    channel = 11
    builder.sources = [DumpLevel(builder, index) for index in range(channels)]

    # run the correlators alone, write two table words
    builder.idle(32)
    builder.write(regs.CTRL, 2)
    builder.settle_bus()
    for index in (0x40, 0x41):
        builder.later(lambda index=index: builder.write(table_address(index), TABLE[index]))
    stream_while(builder, lambda: not core.dumps)
    flag_word(builder, channel, 0)

    # Cut a history read that waits behind the record writes at the end of dumps
    # 1 to 30 by a fabric reset, and read a table word as soon as hresetn rises. The reads
    # step through all eight slot addresses, also those that fewer channels never write.
    for dump in range(1, 31):
        lead, offset = 5 + 4 * (dump % 5), 1 + (dump - 1) // 5
        late = (dump + 1) * ROUNDS_PER_DUMP - 8
        stream_while(builder, lambda: builder.dump_rounds() <= late)
        last_round = core.log["counted"][late] + 7 * slots
        at = last_round + 11 - lead
        stream_while(builder, lambda: builder.cycle + MARGIN + slots < at)
        builder.served_cut(history_address(2 * (dump % 8), 0, 1), 0, offset, at=at, read=True)
        builder.read(table_address(0x40 + dump % 2), at=at + 1)
    stream_while(builder, lambda: len(core.dumps) < 32)
    builder.later(lambda: builder.read(regs.STATUS))

    # Read the record of dump 0 as dump 32 overwrites it: word 3 and word 0
    # before, words 1, 2 and 3 after, all far from the write.
    stream_while(builder, lambda: builder.dump_rounds() <= 32 * ROUNDS_PER_DUMP)
    first_round = core.log["counted"][32 * ROUNDS_PER_DUMP]
    overwrite = first_round + (ROUNDS_PER_DUMP - 1) * slots + (channel >> 1) + 12
    reads = []
    for offset, word in ((-600, 3), (-450, 0), (300, 1), (450, 2), (600, 3)):
        at = overwrite + offset
        stream_while(builder, lambda: builder.cycle + MARGIN + slots < at)
        reads.append(builder.read(history_address(channel, 0, word), at=at))
    builder.streaming = False
    builder.later(lambda: builder.read(regs.STATUS))
    flag_word(builder, channel, 31)
    stream_while(builder, lambda: builder.backlog)
    builder.finish()

    # check that the record changed at the overwrite and word 3 shows it
    written = [cycle for cycle in core.log["record"] if overwrite - 600 < cycle < overwrite + 600]
    check(overwrite - 1 in written, "history: the record is not written where it was aimed")
    before, after = reads[0].data >> 27, reads[-1].data >> 27
    check(before != after,
          f"history: word 3 shows tag {before} both before and after dump 32 overwrites "
          f"the record of dump 0")
    context.progress(f"  history: word 3 tag {before} before and {after} after the overwrite")
    return builder


# record_wait

# A measured channel whose record read can meet the last round of a dump of short rounds,
# and a lane 1 channel whose record read a host read of lane 0 can meet
WAIT_CHANNEL = 9
MEASURE_CYCLES = 238


class Misaligned(ModelError):
    """No hclk edge lands a bus access in the cycle that a case needs."""


def short_dump_to(builder, last_round):
    """Drive the rest of the dump in rounds of two samples, spread so that its full last
    round starts at last_round."""
    slots = builder.slots
    core = builder.core
    remaining = ROUNDS_PER_DUMP - 2 - core.dump_round if core.dump_active else ROUNDS_PER_DUMP - 1
    spread = last_round - builder.cycle - 2 * remaining
    check(0 <= spread <= remaining, f"{builder.name}: {spread} idle cycles do not fit "
                                    f"{remaining} short rounds")
    short_rounds(builder, remaining, spread=spread)
    check(builder.cycle == last_round, f"{builder.name}: the last round starts at {builder.cycle}")
    builder.drive_slots(0, slots)


def exact_history_read(builder, address, pending, taken=None):
    """Read the history with the read pending there from exactly cycle pending on, and
    expect the word that its bank holds in the cycle after, or in cycle taken."""
    clocks = builder.clocks
    earliest = max(builder.cycle + MARGIN, builder.next_op)
    for start in clocks.hclk_edges_from(earliest):
        line, landing, guard = clocks.write_landing(start)
        if landing > pending:
            raise Misaligned(f"{builder.name}: no read pending from {pending}")
        # The request reaches the history one cycle before a write would land.
        if line >= earliest and landing == pending and guard >= GUARD_PS:
            return builder.read(address, at=line, taken=pending + 1 if taken is None else taken)


def record_wait_part(builder, shift):
    """Restart the dumps and end a dump inside the pass over the one before, its last
    round's writes starting in cycle t+4 of a lane 1 record read. A lane 0 host read
    pending in cycle t+2 is served with that read, before the writes overwrite its word."""
    core = builder.core
    estimator = core.estimator
    target = WAIT_CHANNEL
    slots = builder.slots

    # end one more dump, so that the first part has written history slots 0 to 2
    dumps = len(core.dumps)
    stream_while(builder, lambda: len(core.dumps) == dumps or estimator.busy)
    quiet_write(builder, regs.CTRL, 5)
    stream_rounds(builder, 2)
    quiet_write(builder, regs.CTRL, 7)
    builder.chirp_rule = lambda index: index % 640 == 0

    # move dump 0's end by shift cycles, a gap too short for a pause
    while not core.dump_active or core.dump_round < ROUNDS_PER_DUMP - 2:
        builder.round()
    builder.idle(shift)

    # find a pass long enough before the target channel for a dump of short rounds,
    # whose next history slot holds a record of the first part
    first = len(core.dumps)
    while True:
        dumps = len(core.dumps)
        stream_while(builder, lambda: len(core.dumps) == dumps)
        dump_cycle, history_slot = core.dumps[-1]
        starts, _ = predict_pass(core, dump_cycle, history_slot)
        fetch = starts[target]
        address = history_address(0, history_slot + 1, 0)
        old = core.read_value(address)
        if fetch - dump_cycle > 2 * ROUNDS_PER_DUMP + 2 * slots and old is not None:
            break
        check(len(core.dumps) < first + 3, "record_wait: no pass of the second part fits a "
                                           "dump of short rounds")
    builder.chirp_rule = None

    # read the word of the next dump that its last round writes first
    exact_history_read(builder, address, fetch + 2)
    short_dump_to(builder, fetch + 4 - 11)
    stream_while(builder, lambda: estimator.busy)
    check(core.read_value(address) != old, "record_wait: the short dump writes the word it held")
    return fetch


def build_record_wait(context, shift):
    builder = context.builder("record_wait")
    core = builder.core
    estimator = core.estimator
    channels = context.channels
    slots = builder.slots
    target = WAIT_CHANNEL
    builder.sources = realistic_channels(channels, context.seed)
    builder.lag = 2

    builder.idle(32)
    builder.write(regs.CODE_LAG, 3)
    wait_bus(builder)
    builder.write(regs.IRQ_ENABLE, 0xF)
    wait_bus(builder)
    start_estimator(builder)
    load_table(builder, context.table)
    builder.chirp_rule = lambda index: index % 640 == 0

    # find a pass that measures the target channel and every channel after it
    while True:
        dumps = len(core.dumps)
        stream_while(builder, lambda: len(core.dumps) == dumps)
        starts, end = predict_pass(core, *core.dumps[-1])
        lengths = [after - before for before, after in zip(starts, starts[1:] + [end])]
        if all(length == MEASURE_CYCLES for length in lengths[target:]):
            break
        check(len(core.dumps) < 4, f"record_wait: no pass measures channels {target} and on")
    pass_dump = core.dumps[-1][0]

    # Shorten the rest of the dump to rounds of two samples, so that its full last round
    # writes records from cycle t+3 on, t being the FETCH of the target channel. A lane 0
    # history read reaches the history 12 to 15 cycles after its op, so it waits behind
    # the same writes and must be served with the estimator's read of lane 1.
    fetch = starts[target]
    builder.read(history_address(0, core.dumps[-1][1], 1), at=fetch - 10)
    short_dump_to(builder, fetch + 3 - 11)
    stream_while(builder, lambda: estimator.busy)
    waits = builder.events("record_wait", fetch, fetch + 5)
    check(waits == [fetch + 3], f"record_wait: the record read of channel {target} waits "
                                f"in {waits}")
    dropped = builder.events("overrun", pass_dump, builder.cycle)
    check(len(dropped) == 1, "record_wait: the short dump's dump_done is not dropped")
    update_cycles = estimator.update_cycles

    # take the pass's sets at a chirp and show them on every channel
    builder.chirp_rule = None
    builder.round(1)
    stream_rounds(builder, 4)
    meet = record_wait_part(builder, shift)
    check(not builder.events("record_wait", meet, meet + 5),
          "record_wait: the lane 1 record read of the second part waits")

    # read the status and the longest pass, park, read the target channel's state
    for address in (regs.IRQ_STATUS, regs.STATUS, regs.UPDATE_CYC):
        builder.later(lambda address=address: builder.read(address))
    park_estimator(builder, 3)
    for word in range(7):
        for half in (0, 1):
            builder.later(lambda word=word, half=half:
                          builder.read(state_address(target, word, half)))
    while builder.backlog:
        builder.round()
    builder.finish()
    context.progress(f"  record_wait: the record read of channel {target} waits {slots} cycles "
                     f"in a pass of {update_cycles} cycles, and a host read meets the next "
                     f"pass's read of channel {target} after a gap of {shift} cycles")
    return builder


def case_record_wait(context):
    """End dumps of short rounds inside a pass, with the dump writes of their last round on
    the estimator's record reads: one read and WAITR wait for the writes, and a host read
    beside another is served before the writes overwrite its word."""
    for shift in range(context.channels // 2):
        try:
            return build_record_wait(context, shift)
        except Misaligned:
            continue
    raise ModelError("record_wait: no gap lands the host read")


# row_halves

# Host reads of both halves of one lane 1 row, the record of the last slot, each of which
# meets the first record write of a dump to lane 1 and the record read of a lane 1
# channel in the same cycle
HALVES_LANE = 1
HALVES_WORDS = (1, 2)


def end_dump(builder, shift):
    """Stream to the end of the running dump, its last rounds shift cycles late. The
    cycles go in gaps ahead of the last rounds, each too short for a pause."""
    core = builder.core
    dumps = len(core.dumps)
    longest = builder.slots - 1
    gaps = -(-shift // longest)
    while not core.dump_active or core.dump_round < ROUNDS_PER_DUMP - 2 - gaps:
        builder.round()
    while shift:
        builder.idle(min(shift, longest))
        shift -= min(shift, longest)
        builder.round()
    stream_while(builder, lambda: len(core.dumps) == dumps)
    return dumps


def landing_shift(builder, pending):
    """Return the fewest cycles by which moving the dump's end lets an hclk edge land a
    history read pending from exactly pending, the read's op moving with it."""
    clocks = builder.clocks
    earliest = max(builder.cycle + MARGIN, builder.next_op)
    for start in clocks.hclk_edges_from(earliest):
        line, landing, guard = clocks.write_landing(start)
        shift = landing - pending
        if shift >= 0 and line >= earliest + shift and guard >= GUARD_PS:
            return shift
        check(shift < 4 * builder.slots, f"{builder.name}: no hclk edge lands a read near {pending}")


def halves_meeting(builder, shifts, word, row_slot):
    """Find a pass that measures the target channel and every channel after it, and end
    the next dump inside it. Its last round's writes take lane 1's banks from cycle t+3 of
    the target's FETCH, where the target's record read and a host read of a lane 1 word,
    pending from t+2, would take them too. The host read waits for both and must return
    the word as the writes leave it. Return the read and the history slot written."""
    core = builder.core
    estimator = core.estimator
    target = WAIT_CHANNEL
    slots = builder.slots
    row_channel = 2 * (slots - 1) + HALVES_LANE

    first = len(core.dumps)
    while True:
        dump = end_dump(builder, shifts.get(len(core.dumps), 0))
        dump_cycle, history_slot = core.dumps[-1]
        starts, end = predict_pass(core, dump_cycle, history_slot)
        lengths = [after - before for before, after in zip(starts, starts[1:] + [end])]
        fetch = starts[target]
        written = (history_slot + 1) % regs.HISTORY_SLOTS
        row = written if row_slot is None else row_slot
        address = history_address(row_channel, row, word)
        old = core.read_value(address)
        if all(length == MEASURE_CYCLES for length in lengths[target:]) and old is not None \
                and fetch - dump_cycle > 2 * ROUNDS_PER_DUMP + 2 * slots:
            break
        check(len(core.dumps) < first + 4, f"row_halves: no pass measures channels {target} "
                                           f"and on with a record in the row")

    # The host read is served after the writes and the estimator's read, in cycle t+4+S.
    late = landing_shift(builder, fetch + 2)
    if late:
        error = Misaligned(f"row_halves: no host read pending from {fetch + 2}")
        error.dump, error.shift = dump, late
        raise error
    read = exact_history_read(builder, address, fetch + 2, taken=fetch + 4 + slots)
    short_dump_to(builder, fetch + 3 - 11)
    stream_while(builder, lambda: estimator.busy)

    waits = builder.events("record_wait", fetch, fetch + 5)
    check(waits == [fetch + 3], f"row_halves: the record read of channel {target} waits in {waits}")
    writes = builder.events("record", fetch + 3, fetch + 3 + slots - 1)
    check(len(writes) == 2 * slots and writes[0] == fetch + 3,
          f"row_halves: the dump writes lane {HALVES_LANE} from {writes[:1]}, not from {fetch + 3}")
    new = core.read_value(address)
    if row_slot is None:
        check(new != old, "row_halves: the dump leaves the word that the host reads as it was")
    else:
        check(row != written, "row_halves: the dump writes the row that the host reads")
    return read, written


def build_row_halves(context, shifts):
    builder = context.builder("row_halves")
    core = builder.core
    estimator = core.estimator
    builder.sources = realistic_channels(context.channels, context.seed)
    builder.lag = 2

    builder.idle(32)
    builder.write(regs.CODE_LAG, 3)
    wait_bus(builder)
    builder.write(regs.IRQ_ENABLE, 0xF)
    wait_bus(builder)
    start_estimator(builder)
    load_table(builder, context.table)

    # Write history slots 0 and 1, then restart the dumps, so that the row holds a record
    # when the host reads it as a dump writes it
    stream_while(builder, lambda: len(core.dumps) < 2 or estimator.busy)
    quiet_write(builder, regs.CTRL, 5)
    stream_rounds(builder, 2)
    quiet_write(builder, regs.CTRL, 7)

    # Read the lower half of the row as the dump writes it, then the upper half while a
    # later dump writes the lane
    first, row = halves_meeting(builder, shifts, HALVES_WORDS[0], None)
    second, _ = halves_meeting(builder, shifts, HALVES_WORDS[1], row)

    for address in (regs.IRQ_STATUS, regs.STATUS):
        builder.later(lambda address=address: builder.read(address))
    park_estimator(builder, 3)
    while builder.backlog:
        builder.round()
    builder.finish()
    context.progress(f"  row_halves: words {HALVES_WORDS[0]} and {HALVES_WORDS[1]} of the lane "
                     f"{HALVES_LANE} record of slot {builder.slots - 1} in history slot {row} read "
                     f"as {first.data:#010x} and {second.data:#010x}, each behind the dump writes "
                     f"and the record read of channel {WAIT_CHANNEL}, with gaps {shifts}")
    return builder


def case_row_halves(context):
    """Meet the first record write of a dump and an estimator record read of lane 1 with a
    host read of either half of one lane 1 row in the same cycle."""
    shifts = {}
    while True:
        try:
            return build_row_halves(context, shifts)
        except Misaligned as error:
            check(hasattr(error, "dump"), str(error))
            shifts[error.dump] = shifts.get(error.dump, 0) + error.shift
            check(shifts[error.dump] <= 4 * (context.channels // 2 - 1),
                  "row_halves: no gap lands a host read")


# round_cut, double_copy and double_copy_short


class CodeLevel:
    """Sample of 1/16 of full scale in step with the prompt chip at a CODE_LAG of lag, on
    I and, with quadrature, on Q too. Through an identity set each sample adds 32 to PI."""

    def __init__(self, lag, quadrature):
        self.lag = lag
        self.quadrature = quadrature

    def sample(self, chips, index, lag):
        m = index - self.lag
        level = -2048 if 0 <= m < len(chips) and chips[m] else 2048
        return level, level if self.quadrature else 0


def read_dump(builder, history_slot):
    for channel in range(builder.channels):
        read_record(builder, channel, history_slot)


def case_round_cut(context):
    """A round 0 of slot 0 alone, after a dump in which two channels were disabled, and
    a chirp on round 0 of the next dump."""
    name = "round_cut"
    builder = context.builder(name)
    channels = context.channels
    core = builder.core
    every = core.all_channels
    dropped = bits(2, 4)
    copied = (0, 2)
    builder.sources = [CodeLevel(1, True)] * channels

    builder.idle(32)
    builder.later(lambda: builder.write(regs.CODE_LAG, 1))
    builder.settle_bus()
    quiet_write(builder, regs.CTRL, 3)

    # disable channels 2 and 4 at a chirp early in dump 0, enable them at the next
    chirp_in(builder, every & ~dropped)
    disabled = builder.dump_rounds()
    chirp_in(builder, every)
    disabled = builder.dump_rounds() - disabled
    stream_while(builder, lambda: builder.dump_rounds() < ROUNDS_PER_DUMP)

    # Start dump 1 with slot 0 alone, rx_first again in the next cycle.
    builder.drive_slots(0, 1)
    check(core.current_round.in_dump and core.current_round.number == 0,
          f"{name}: the round of slot 0 alone is not round 0 of a dump")


    # Stage the identity on channels 0 and 2 and copy it at a chirp on round 0 of
    # dump 2, which takes it in the first counted sample of both.
    stage_all(builder, IDENTITY_SET, copied)
    stream_while(builder, lambda: not builder.dumps())
    read_dump(builder, builder.dumps()[0][1])
    stream_while(builder, lambda: builder.dump_rounds() < 2 * ROUNDS_PER_DUMP)
    builder.round(1)
    check(core.current_round.number == 0 and core.generation[0] == 1,
          f"{name}: the chirp missed round 0 of dump 2")

    # read every record of dumps 1 and 2 as each dump ends
    for dump in (1, 2):
        stream_while(builder, lambda: len(builder.dumps()) <= dump)
        read_dump(builder, builder.dumps()[dump][1])
    builder.streaming = False
    stream_while(builder, lambda: builder.backlog)
    builder.finish()

    # check the prompt sums and flags that the bench reads
    clean = 32 * ROUNDS_PER_DUMP
    for channel in range(channels):
        records = [split_record(core.record_word(channel, slot)) for slot in range(3)]
        cut = 32 if channel > 1 else 0
        off = 32 * disabled if dropped >> channel & 1 else 0
        generation = 1 if channel in copied else 0
        wanted = [(clean - off, 0 if off else 1, 1 if off else 0, 0), (clean - cut, 1, 0, 0),
                  (clean, 1, 0, generation)]
        got = [tuple(fields[field] for field in ("PI", "en_all", "mixed", "gen"))
               for fields in records]
        check(got == wanted and all(fields["PQ"] == fields["PI"] for fields in records),
              f"{name}: channel {channel} has PI, en_all, mixed and gen {got} in dumps 0 to 2, "
              f"not {wanted}")
    context.progress(f"  {name}: channels 2 and 4 disabled for {disabled} rounds of dump 0, "
                     f"dump 1 starts with slot 0 alone")
    return builder


COPY_STAGED = 2
COPY_ROUND = 260


def single_rounds(builder, condition, chirp=0):
    """Drive rounds of slot 0 alone while condition holds, 2S - 1 cycles apart so that
    no pause starts and the dump does not run out of rounds while the bus works."""
    while True:
        builder.drive_slots(0, 1, chirp)
        builder.idle(2 * builder.slots - 2)
        if chirp or not condition():
            return


def stage_between(builder, word, short):
    """Stage a set for the staged channels while the stream pauses, or runs rounds of
    slot 0 alone."""
    stage_all(builder, word, range(COPY_STAGED, builder.channels))
    if not short:
        builder.settle_bus()
        return

    def busy():
        last = builder.ops[-1].cycle if builder.ops else 0
        return builder.backlog or builder.cycle <= last + LATEST + MARGIN
    single_rounds(builder, busy)


def copy_case(name, context, short):
    """Two copies of the staged sets with no counted sample of channels 2 and up between
    them: in settling rounds after pauses, or in rounds of slot 0 alone."""
    builder = context.builder(name)
    channels = context.channels
    core = builder.core
    estimator = core.estimator
    builder.sources = [CodeLevel(2, False)] * channels
    set_a = pack(0, 256, 0, 0, 820, 0)
    set_b = pack(0, 256, 0, 0, 512, 0)

    builder.idle(32)
    builder.later(lambda: builder.write(regs.CODE_LAG, 2))
    builder.settle_bus()
    quiet_write(builder, regs.CTRL, 3)
    load_table(builder, context.table)
    stream_while(builder, lambda: builder.dump_rounds() < COPY_ROUND or builder.backlog)

    # stage set A and copy it at a chirp, then stage set B
    stage_between(builder, set_a, short)
    if short:
        single_rounds(builder, None, chirp=1)
    else:
        builder.round(1)
        stream_rounds(builder, 2)
        check(core.current_round.settling, f"{name}: the settling rounds ended before the pause")
    check(core.active_word[COPY_STAGED] == set_a, f"{name}: set A was not copied")
    stage_between(builder, set_b, short)

    # copy set B, start the estimator, whose init pass keeps set B
    builder.round(1)
    check(core.active_word[COPY_STAGED] == set_b and core.generation[COPY_STAGED] == 0,
          f"{name}: set B was not copied with generation 0")
    est_control(builder, 7)
    stream_while(builder, lambda: not builder.dumps())
    history_slot = builder.dumps()[0][1]
    stream_while(builder, lambda: estimator.busy)
    builder.streaming = False

    # read the counters, the pending sets and every record of the dump
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT, regs.UPDATE_CYC, regs.PENDING):
        builder.later(lambda address=address: builder.read(address))
    read_dump(builder, history_slot)
    stream_while(builder, lambda: builder.backlog)

    # take the sets of the pass at a chirp, park, read the kept sets and counts
    builder.streaming = True
    builder.round(1)
    stream_rounds(builder, 8)
    builder.streaming = False
    builder.later(lambda: builder.read(regs.GENERATION))
    est_control(builder, 3)
    for channel in (0, COPY_STAGED):
        for word, half in ((0, 1), (7, 0), (7, 1)):
            builder.later(lambda channel=channel, word=word, half=half:
                          builder.read(state_address(channel, word, half)))
    stream_while(builder, lambda: builder.backlog)
    builder.finish()

    # check the records and the passes
    copy_a, copy_b = core.log["copy"][-3:-1]
    between = [sample.cycle for sample in core.cx if sample.slot == COPY_STAGED // 2
               and sample.round.in_dump and copy_a <= sample.cycle < copy_b]
    check(not between, f"{name}: channel {COPY_STAGED} has counted samples between the copies")
    for channel in range(channels):
        fields = split_record(core.record_word(channel, history_slot))
        staged = channel >= COPY_STAGED
        kinds = [kind for _, number, kind in estimator.paths if number == channel]
        wanted = ["INIT", "PRED" if staged else "MEAS"]
        check((fields["gen"], fields["mixed"], fields["en_all"]) == (0, int(staged), 1)
              and kinds == wanted,
              f"{name}: channel {channel} has gen {fields['gen']}, mixed {fields['mixed']}, "
              f"en_all {fields['en_all']} and passes {kinds}, not {wanted}")
    context.progress(f"  {name}: channels {COPY_STAGED} to {channels - 1} read mixed after two "
                     f"copies, the pass predicts them")
    return builder


def case_double_copy(context):
    return copy_case("double_copy", context, short=False)


def case_double_copy_short(context):
    return copy_case("double_copy_short", context, short=True)


# readback_copies


READBACK_CHANNEL = 4
# port cycles of the two chirp rounds, counted from the start of the channel's program
FIRST_CHIRP = 8
SECOND_CHIRP = 259


def state_word(core, channel, word):
    return core.state[8 * channel + word]


def case_readback_copies(context):
    """Two copies of a channel's set between its read-back in a pass and its first sample
    of the next dump, the first of a set that was still pending at the read-back."""
    name = "readback_copies"
    builder = context.builder(name)
    channels = context.channels
    core = builder.core
    estimator = core.estimator
    target = READBACK_CHANNEL
    read_channels = (2, 3, target, channels - 1)
    builder.sources = [Channel(1 << 16, 0, 0, 0, 2048, 0, context.seed)
                       for _ in range(channels)]
    builder.lag = 2
    set_a = pack(0, 256, 0, 0, 512, 0)

    builder.idle(32)
    builder.later(lambda: builder.write(regs.CODE_LAG, 2))
    builder.settle_bus()
    quiet_write(builder, regs.CTRL, 3)

    # stage set A for channels 2 and up in dump 0 and copy it at a chirp
    stage_all(builder, set_a, range(2, channels))
    stream_settled(builder)
    builder.round(1)
    check(core.active_word[target] == set_a and builder.dump_rounds() > 0,
          f"{name}: set A was not copied inside dump 0")
    copy_a = core.log["copy"][-1]

    # start the estimator, whose init pass keeps set A
    stream_rounds(builder, 4)
    est_control(builder, 7)
    load_table(builder, context.table)

    # Dump 0 predicts, dump 1 measures and stages P1, and no chirp comes until dump 2 ends.
    stream_while(builder, lambda: builder.dump_rounds() < 3 * ROUNDS_PER_DUMP)
    builder.streaming = False
    stream_while(builder, lambda: len(builder.dumps()) < 3)
    dump_cycle, history_slot = builder.dumps()[2]
    for channel in read_channels:
        read_record(builder, channel, history_slot)
    starts, _ = predict_pass(core, dump_cycle, history_slot)
    start = starts[target]
    check(start == dump_cycle + 1 + target * MEASURE_CYCLES,
          f"{name}: the pass on dump 2 does not measure channels 0 to {target - 1}")

    # copy P1 after the read-back of the target channel, then the P2 that it stages
    builder.idle_until(start + FIRST_CHIRP)
    builder.round(1)
    builder.idle_until(start + SECOND_CHIRP)
    builder.round(1)
    builder.streaming = True
    copies = [cycle for cycle in core.log["copy"] if cycle > copy_a]
    check(copies == [start + FIRST_CHIRP + 1, start + SECOND_CHIRP + 1],
          f"{name}: copies at {copies}, not in cycles {FIRST_CHIRP + 1} and "
          f"{SECOND_CHIRP + 1} of channel {target}'s program")
    set_p2 = [word for cycle, channel, word in core.staged
              if channel == target and cycle == start + 240]
    check(set_p2 and core.active_word[target] == set_p2[0],
          f"{name}: the second chirp did not take the set of the pass on dump 2")

    # read the counters and the sets once the pass on dump 2 is over
    stream_while(builder, lambda: estimator.busy)
    kept = state_word(core, target, 7)
    gain = signed(state_word(core, target, 0), 24)
    check(kept == set_a | 1 << 62, f"{name}: channel {target} keeps {kept:#x}, not set A")
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT, regs.PENDING, regs.GENERATION):
        builder.later(lambda address=address: builder.read(address))

    # stream dump 3 and read its records and the counters after its pass
    stream_while(builder, lambda: builder.dump_rounds() < 4 * ROUNDS_PER_DUMP)
    builder.streaming = False
    stream_while(builder, lambda: len(builder.dumps()) < 4)
    last_slot = builder.dumps()[3][1]
    for channel in read_channels:
        read_record(builder, channel, last_slot)
    stream_while(builder, lambda: estimator.busy)
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT, regs.PENDING, regs.GENERATION):
        builder.later(lambda address=address: builder.read(address))

    # park and read the target channel's state record
    est_control(builder, 3)
    for word in range(8):
        for half in (0, 1):
            builder.later(lambda word=word, half=half:
                          builder.read(state_address(target, word, half)))
    stream_while(builder, lambda: builder.backlog)
    builder.finish()

    # check the records of dump 3 and the pass on it
    first = min(sample.cycle for sample in core.cx if sample.slot == target // 2
                and sample.round.in_dump and sample.round.dump == 3)
    check(first > copies[1], f"{name}: channel {target} samples dump 3 before the second copy")
    marked = [channel for _, channel, dump in core.stale_records if dump == 3]
    for channel in range(channels):
        fields = split_record(core.record_word(channel, last_slot))
        kinds = [kind for _, number, kind in estimator.paths if number == channel][-1:]
        late_copy = channel <= target
        wanted = ["PRED" if late_copy else "MEAS"]
        check(fields["en_all"] and fields["mixed"] == int(late_copy) and kinds == wanted
              and (channel in marked) == late_copy,
              f"{name}: channel {channel} has en_all {fields['en_all']}, mixed "
              f"{fields['mixed']} and pass {kinds} on dump 3, not mixed {int(late_copy)} "
              f"and {wanted}")
    fields = split_record(core.record_word(target, last_slot))
    check(fields["gen"] == kept >> 62,
          f"{name}: channel {target} does not carry the kept generation in dump 3")
    after = signed(state_word(core, target, 0), 24)
    check(after == gain, f"{name}: the pass on dump 3 moves the gain of channel {target}")
    context.progress(f"  {name}: channel {target} starts at {start - dump_cycle} cycles into the "
                     f"pass on dump 2, copies in cycles {FIRST_CHIRP + 1} and "
                     f"{SECOND_CHIRP + 1}, gain {gain / (1 << 21):.3f} kept")
    return builder



# skip_copies


# port cycles of the two chirp rounds, counted from the start of the channel's program,
# the first one just after the keep in cycle 225
KEPT_CHIRP = 225
STAGED_CHIRP = 259


def case_skip_copies(context):
    """Two copies of a channel's set after its keep in a pass, then a pass that skips the
    channel and reads it back without a keep, and a full dump of the channel after it."""
    name = "skip_copies"
    builder = context.builder(name)
    channels = context.channels
    core = builder.core
    estimator = core.estimator
    every = core.all_channels
    target = READBACK_CHANNEL
    read_channels = (3, target, target + 1, channels - 1)
    builder.sources = [Channel(1 << 16, 0, 0, 0, 2048, 0, context.seed)
                       for _ in range(channels)]
    builder.lag = 2
    set_a = pack(0, 256, 0, 0, 512, 0)

    builder.idle(32)
    builder.later(lambda: builder.write(regs.CODE_LAG, 2))
    builder.settle_bus()
    quiet_write(builder, regs.CTRL, 3)

    # copy set A for channels 2 and up in the settling rounds before dump 0
    stage_all(builder, set_a, range(2, channels))
    builder.settle_bus()
    builder.round(1)
    check(core.active_word[target] == set_a and core.current_round.settling,
          f"{name}: set A was not copied in a settling round")

    # start the estimator, whose init pass keeps set A, and clear CHAN_EN bit 4 for the next chirp
    est_control(builder, 7)
    load_table(builder, context.table)
    builder.later(lambda: builder.write(regs.CHAN_EN, every & ~bits(target)))

    # Dump 0 measures and stages P1, and no chirp comes until dump 1 ends.
    stream_while(builder, lambda: builder.dump_rounds() < 2 * ROUNDS_PER_DUMP)
    builder.streaming = False
    stream_while(builder, lambda: len(builder.dumps()) < 2)
    dump_cycle, history_slot = builder.dumps()[1]
    slots = [history_slot]
    for channel in read_channels:
        read_record(builder, channel, history_slot)
    starts, _ = predict_pass(core, dump_cycle, history_slot)
    start = starts[target]
    check(start == dump_cycle + 1 + target * MEASURE_CYCLES,
          f"{name}: the pass on dump 1 does not measure channels 0 to {target - 1}")

    # copy P1 after the keep of set A, then the P2 that the pass stages, both with channel 4 disabled
    builder.idle_until(start + KEPT_CHIRP)
    builder.round(1)
    builder.idle_until(start + STAGED_CHIRP)
    builder.round(1)
    builder.streaming = True
    keep = core.log[f"keep{target}"][-1]
    copies = core.log["copy"][-2:]
    check(keep == start + KEPT_CHIRP and copies == [keep + 1, start + STAGED_CHIRP + 1],
          f"{name}: keep at {keep} and copies at {copies}, not in cycles {KEPT_CHIRP}, "
          f"{KEPT_CHIRP + 1} and {STAGED_CHIRP + 1} of channel {target}'s program")
    check(core.active_word[target] == [word for cycle, channel, word in core.staged
                                       if channel == target][-1]
          and core.generation[target] == state_word(core, target, 7) >> 62
          and not core.active_en >> target & 1,
          f"{name}: channel {target} is not disabled with P2 at the kept generation")
    stream_while(builder, lambda: estimator.busy)
    kept = state_word(core, target, 7)
    gain = signed(state_word(core, target, 0), 24)
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT, regs.PENDING, regs.GENERATION):
        builder.later(lambda address=address: builder.read(address))

    # enable channel 4 again at a chirp inside dump 2, which copies the other channels' P2
    chirp_in(builder, every)
    check(core.current_round.in_dump and core.current_round.dump == 2
          and core.active_en == every,
          f"{name}: channel {target} was not enabled again inside dump 2")
    enabled = core.current_round.number

    # pause the stream after dump 2 until its pass is over, so that dump 3 follows the skip
    stream_while(builder, lambda: builder.dump_rounds() < 3 * ROUNDS_PER_DUMP)
    builder.streaming = False
    stream_while(builder, lambda: len(builder.dumps()) < 3)
    slots.append(builder.dumps()[2][1])
    for channel in read_channels:
        read_record(builder, channel, slots[-1])
    stream_while(builder, lambda: estimator.busy)
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT, regs.PENDING, regs.GENERATION):
        builder.later(lambda address=address: builder.read(address))
    builder.streaming = True

    # stop the stream after dump 3, read its records and the counters after its pass
    stream_while(builder, lambda: builder.dump_rounds() < 4 * ROUNDS_PER_DUMP)
    builder.streaming = False
    stream_while(builder, lambda: len(builder.dumps()) < 4)
    slots.append(builder.dumps()[3][1])
    for channel in read_channels:
        read_record(builder, channel, slots[-1])
    stream_while(builder, lambda: estimator.busy)
    for address in (regs.MEAS_COUNT, regs.PRED_COUNT, regs.PENDING, regs.GENERATION):
        builder.later(lambda address=address: builder.read(address))

    # park and read the target channel's state record
    est_control(builder, 3)
    for word in range(8):
        for half in (0, 1):
            builder.later(lambda word=word, half=half:
                          builder.read(state_address(target, word, half)))
    stream_while(builder, lambda: builder.backlog)
    builder.finish()

    # check the skip on dump 2 and the passes on dump 2 and 3
    first = min(sample.cycle for sample in core.cx if sample.slot == target // 2
                and sample.round.in_dump and sample.round.dump == 3)
    skipped = [cycle for cycle, channel, kind in estimator.paths
               if channel == target and kind == "SKIP"]
    keeps = core.log[f"keep{target}"]
    readback = skipped[-1] - 8 + 2
    check(len(skipped) == 1 and keep < readback < first and keeps[-2] == keep
          and keeps[-1] > first,
          f"{name}: the pass on dump 2 does not read channel {target} back without a keep "
          f"between the copies and its dump 3")
    for dump, history_slot in ((2, slots[1]), (3, slots[2])):
        for channel in range(channels):
            fields = split_record(core.record_word(channel, history_slot))
            kind = [kind for _, number, kind in estimator.paths if number == channel][1 + dump]
            if dump == 2:
                wanted = "SKIP" if channel == target else "PRED"
                flags = (0 if channel == target else 1, 1)
            else:
                wanted = "PRED" if channel == target else "MEAS"
                flags = (1, int(channel == target))
            check((fields["en_all"], fields["mixed"]) == flags and kind == wanted,
                  f"{name}: channel {channel} has en_all {fields['en_all']}, mixed "
                  f"{fields['mixed']} and pass {kind} on dump {dump}, not {flags} and {wanted}")
    fields = split_record(core.record_word(target, slots[2]))
    marked = [channel for _, channel, dump in core.stale_records if dump == 3]
    check(fields["gen"] == kept >> 62 and marked == [target],
          f"{name}: channel {target} has gen {fields['gen']} and mixed from the stale mark "
          f"on channels {marked} in dump 3")
    after = signed(state_word(core, target, 0), 24)
    check(after == gain, f"{name}: the passes after dump 1 move the gain of channel {target}")
    context.progress(f"  {name}: channel {target} kept {keep - dump_cycle} cycles after dump 1 ends, "
                     f"copies {copies[0] - keep} and {copies[1] - keep} cycles after the keep, "
                     f"enabled again in round {enabled} of dump 2, gain {gain / (1 << 21):.3f} kept")
    return builder


# park_marks


# cycles of a channel's program in an init pass after the first, which keeps its set in cycle 15
INIT_CYCLES = 16


def case_park_marks(context):
    """Stale marks set before the estimator parks, and records in round 1,023 that fall
    between the end of parking and the init pass's keep of their channels."""
    name = "park_marks"
    builder = context.builder(name)
    channels = context.channels
    core = builder.core
    estimator = core.estimator
    slot = builder.slots - 2
    marked = (2 * slot, 2 * slot + 1)
    read_channels = (1,) + marked + (channels - 1,)
    builder.sources = [Channel(1 << 16, 0, 0, 0, 2048, 0, context.seed)
                       for _ in range(channels)]
    builder.lag = 2
    set_a = pack(0, 256, 0, 0, 512, 0)

    builder.idle(32)
    builder.later(lambda: builder.write(regs.CODE_LAG, 2))
    builder.settle_bus()
    quiet_write(builder, regs.CTRL, 3)

    # stage set A on both channels of the slot, start the estimator, whose init pass keeps the identity
    stage_all(builder, set_a, marked)
    builder.settle_bus()
    start_estimator(builder)
    builder.settle_bus()
    stream_while(builder, lambda: estimator.busy)
    first_keep = max(core.log[f"keep{channel}"][-1] for channel in marked)

    # copy A at a chirp in the settling rounds, so that the first samples of dump 0 mark both stale
    builder.round(1)
    check(core.current_round.settling and core.active_word[marked[1]] == set_a,
          f"{name}: set A was not copied in a settling round")
    copy = core.log["copy"][-1]
    stream_while(builder, lambda: builder.dump_rounds() < 64)
    check(all(core.stale[channel] for channel in marked),
          f"{name}: channels {marked} carry no stale mark in dump 0")

    # park mid dump, with every slot started and no chirp to come
    stream_while(builder, lambda: builder.cycle + MARGIN < builder.next_op)
    park = builder.write(regs.CTRL, 3)
    stream_while(builder, lambda: builder.cycle <= park.cycle + LATEST + MARGIN)

    # Place the unpark so that the P0 cycle of the slot's sample in round 1,023 falls after
    # the latest landing and before the earliest init keep of both channels.
    offset = (LATEST + 1 + EARLIEST + 1 + INIT_CYCLES * marked[0] + 15) // 2
    lead = (offset + MARGIN) // builder.slots + 2
    stream_while(builder, lambda: builder.dump_rounds() < ROUNDS_PER_DUMP - 1 - lead)
    last_start = builder.cycle + (ROUNDS_PER_DUMP - 1 - builder.dump_rounds()) * builder.slots
    unpark = builder.write(regs.CTRL, 7, at=last_start + slot + 1 - offset)
    builder.quiet(LATEST + MARGIN + estimator.settle_cycles())

    # drive round 1,023 up to the slot, pause until the estimator has parked again, then end it
    stream_while(builder, lambda: builder.dump_rounds() < ROUNDS_PER_DUMP - 1)
    check(builder.cycle == last_start, f"{name}: round 1,023 starts at {builder.cycle}, "
          f"not {last_start}")
    builder.drive_slots(0, slot + 1)
    builder.idle_until(builder.quiet_until + 1 - MARGIN)
    repark = builder.write(regs.CTRL, 3)
    builder.idle_until(repark.cycle + LATEST + MARGIN + 1)
    builder.drive_slots(slot + 1, builder.slots)
    builder.streaming = False
    stream_while(builder, lambda: not builder.dumps())
    history_slot = builder.dumps()[0][1]
    for channel in read_channels:
        read_record(builder, channel, history_slot)
    stream_while(builder, lambda: builder.backlog)
    builder.finish()

    # check the marks against the parked cycles and the init keeps
    parked = (park.holder["cycle"], unpark.holder["cycle"])
    firsts = {}
    for sample in core.cx:
        if sample.round is not None and sample.round.in_dump:
            firsts.setdefault((sample.round.serial, sample.slot), sample.cycle)
    keeps = sorted(cycle for key, cycles in core.log.items() if key.startswith("keep")
                   for cycle in cycles)
    opening = ([cycle + 1 for cycle in firsts.values()]
               + [cycle + 1 for cycle in core.log.get("chirp", [])] + keeps)
    inside = [cycle for cycle in opening if parked[0] <= cycle < parked[1]]
    kept = [cycle for cycle in keeps if copy <= cycle < parked[1]]
    started = firsts[(core.cx[-1].round.serial, slot)] + 1
    check(first_keep < copy < started < parked[0] and not kept and not inside,
          f"{name}: keep {first_keep}, copy {copy}, first sample {started}, keeps {kept[:3]} "
          f"and parked cycles {parked} leave no stale mark to park, or mark events at "
          f"{inside[:3]}")
    record = [sample.cycle + 1 for sample in core.cx if sample.round is not None
              and sample.round.in_dump and sample.round.number == ROUNDS_PER_DUMP - 1
              and sample.slot == slot][0]
    for channel in marked:
        keep = [cycle for cycle in core.log[f"keep{channel}"] if cycle >= parked[1]][0]
        check(parked[1] <= record < keep,
              f"{name}: channel {channel} samples round 1,023 at {record}, not between the "
              f"unpark at {parked[1]} and its keep at {keep}")
    check(not core.stale_records, f"{name}: records read mixed from the read-back mark")
    for channel in range(channels):
        fields = split_record(core.record_word(channel, history_slot))
        wanted = (int(channel in marked), 0, 1)
        got = (fields["gen"], fields["mixed"], fields["en_all"])
        check(got == wanted, f"{name}: channel {channel} has gen, mixed and en_all {got}, "
              f"not {wanted}")
    context.progress(f"  {name}: parked for {parked[1] - parked[0]} cycles, round 1,023 samples "
                     f"channels {marked[0]} and {marked[1]} {record - parked[1]} cycles after "
                     f"the unpark, {keep - record} before the keep of channel {marked[1]}")
    return builder


class Context:
    """Settings of a case, with a seed and the table words to write for each part."""

    def __init__(self, channels, landing, progress, seeds, tables=None, clocks=None):
        self.channels = channels
        self.landing = landing
        self.progress = progress
        self.seeds = seeds
        self.tables = tables
        self.clocks = clocks

    @property
    def seed(self):
        return self.seeds[0]

    @property
    def table(self):
        return self.tables[0] if self.tables else None

    def part(self, index):
        tables = self.tables[index:] if self.tables else None
        return Context(self.channels, self.landing, self.progress, self.seeds[index:], tables,
                       self.clocks)

    def builder(self, name):
        builder = Builder(name, self.channels, Estimator(), self.landing)
        builder.progress = self.progress
        builder.clocks = self.clocks
        return builder


# name: function, seed of each part, whether the estimator reads the table
CASES = {
    "workload": (case_workload, (11,), True),
    "partial": (case_partial, (12,), True),
    "idle": (case_idle, (13,), False),
    "ahb": (case_ahb, (16,), True),
    "chirp": (case_chirp, (17, 23), True),
    "enable": (case_enable, (18, 24), True),
    "gaps": (case_gaps, (14, 22), True),
    "limits": (case_limits, (19,), True),
    "reset_fabric": (case_reset_fabric, (20,), True),
    "reset_both": (case_reset_both, (21, 15), False),
    "history": (case_history, (25,), False),
    "enable_sweep": (case_enable_sweep, (26,), False),
    "enable_sweep_seed1": (case_enable_sweep, (26,), False),
    "fill_irq": (case_fill_irq, (27,), False),
    "fill_irq_seed1": (case_fill_irq, (27,), False),
    "record_wait": (case_record_wait, (28,), True),
    "row_halves": (case_row_halves, (29,), True),
    "round_cut": (case_round_cut, (30,), False),
    "double_copy": (case_double_copy, (31,), True),
    "double_copy_short": (case_double_copy_short, (32,), True),
    "readback_copies": (case_readback_copies, (33,), True),
    "skip_copies": (case_skip_copies, (34,), True),
    "park_marks": (case_park_marks, (35,), False),
}

# Cases that place bus writes in exact cycles, with the bench seed of their run. The seed
# sets the hclk phase, so each phase has a case of its own.
BUS_TIMED = {"enable_sweep": 0, "enable_sweep_seed1": 1, "fill_irq": 0, "fill_irq_seed1": 1,
             "record_wait": 0, "row_halves": 0}


def make(name, channels, landing, progress, clk_ns="1.0"):
    function, seeds, planned = CASES[name]
    tables = None
    clocks = None
    if name in BUS_TIMED:
        clocks = BenchClocks(clk_ns, BUS_TIMED[name])
        progress(f"  {name}: bus writes placed for {clocks.describe()}")
    if planned:
        # run once with a full table to find the words the estimator reads
        quiet = Context(channels, landing, lambda text: None, seeds, clocks=clocks)
        tables = part_tables(function(quiet))
        counts = " and ".join(str(len(table)) for table in tables)
        progress(f"  {name}: the estimator reads {counts} table words")
    return function(Context(channels, landing, progress, seeds, tables, clocks))


def build(name, channels, landing, out, progress, clk_ns="1.0"):
    started = time.time()
    builder = make(name, channels, landing, progress, clk_ns)
    size = write_case(os.path.join(out, name), render_case(builder))
    progress(f"{name}: {builder.cycle} cycles, {len(builder.core.cx)} samples, "
             f"{len(builder.core.pn)} chips, {len(builder.ops)} ops, "
             f"{size / 1e6:.2f} MB, {time.time() - started:.1f} s")
    return size


# Cases whose files depend on where bus writes land, with the reason
FIXED_LANDINGS = {
    "enable_sweep": "its CHAN_EN writes land in exactly the cycles around a chirp that the "
                    "RTL gives them, which make landing-check measures",
    "fill_irq": "its W1C writes land in exactly the cycle of a fill mark or the one after, "
                "with the delay that make landing-check measures",
}


def check_landing(name, channels, progress):
    """Build a case with bus writes landing early, midway and late; the files must agree."""
    kind = name.removesuffix("_seed1")
    if kind in FIXED_LANDINGS:
        progress(f"{name}: skipped, {FIXED_LANDINGS[kind]}")
        return False
    quiet = lambda text: None
    reference = render_case(make(name, channels, 4, quiet))
    for landing in (52, 100):
        other = render_case(make(name, channels, landing, quiet))
        for file in FILES:
            check(other[file] == reference[file],
                  f"{name}: {file} differs when bus writes land at +{landing}")
    progress(f"{name}: same files for bus writes landing at +4, +52 and +100")
    return True


def remove_stale(out, progress):
    """Remove the folders of cases that the generator no longer makes."""
    for entry in sorted(os.listdir(out)):
        folder = os.path.join(out, entry)
        if entry not in CASES and os.path.isfile(os.path.join(folder, "meta.hex")):
            shutil.rmtree(folder)
            progress(f"{entry}: removed, no longer a case")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--channels", type=int, default=16)
    parser.add_argument("--clk-ns", default="1.0",
                        help="clk period of the bench runs, for the cases that land bus writes exactly")
    parser.add_argument("--landing", type=int, default=4,
                        help="cycles from an op to its effect in the core, 4 to 100")
    parser.add_argument("--check-landing", action="store_true",
                        help="only check that no file depends on where bus writes land")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args(argv)
    names = args.cases or list(CASES)
    for name in names:
        check(name in CASES, f"unknown case {name}")

    def progress(text):
        print(text, flush=True)

    if args.check_landing:
        checked = sum(check_landing(name, args.channels, progress) for name in names)
        print(f"{checked} passed, 0 failed, {len(names) - checked} skipped")
        return 0

    total = 0
    for name in names:
        total += build(name, args.channels, args.landing, args.out, progress, args.clk_ns)
    if not args.cases:
        remove_stale(args.out, progress)
    print(f"{len(names)} cases, {total / 1e6:.2f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
