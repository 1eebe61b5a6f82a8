"""Model arithmetic self-test"""

import sys

from . import code
from .core import (CHAN_EN, CODE_LAG, CTRL, ID, IRQ_ENABLE, IRQ_STATUS, ROUNDS_PER_DUMP, STATUS,
                   ZERO_FILL, Core, make_record, split_record)
from .estimator import (PROGRAM_ROM, Estimator, cordic_divide, cordic_rotate,
                        cordic_vector, mac, narrow, table_index)
from .datapath import IDENTITY_SET, complex_gain, filter_tap, pack_set, unpack_set
from .fixed import round_shift, saturate

passes = 0
failures = 0


def show(value):
    if isinstance(value, int) and value > 0xFFFF:
        return f"{value:#x}"
    return repr(value)


def expect(label, value, wanted):
    global passes, failures
    if value == wanted:
        passes += 1
        print(f"  ok    {label} = {show(value)}")
    else:
        failures += 1
        print(f"  FAIL  {label} = {show(value)}, expected {show(wanted)}")


def rounding():
    print("rounding")
    expect("+0.5 LSB rounds up", round_shift(128, 8), 1)
    expect("-0.5 LSB rounds up", round_shift(-128, 8), 0)
    expect("-1.5 LSB rounds up", round_shift(-384, 8), -1)
    expect("just under -0.5 LSB", round_shift(-129, 8), -1)
    expect("filter tie, h0 = 1/256, x0 = 128", filter_tap(1, 0, 0, 128, 0, 0), 1)
    expect("filter tie, h0 = 1/256, x0 = -128", filter_tap(1, 0, 0, -128, 0, 0), 0)
    expect("gain tie, y = 1, g_re = 0.5", complex_gain(1, 0, 512, 0), (1, 0))
    expect("gain tie, y = -1, g_re = 0.5", complex_gain(-1, 0, 512, 0), (0, 0))
    expect("gain tie, y_q = -3, g_im = -0.5", complex_gain(0, -3, 0, -512), (-1, 0))


def saturation():
    print("saturation")
    expect("sat16 high", saturate(40000, 16), 32767)
    expect("sat16 low", saturate(-40000, 16), -32768)
    expect("sat20 high", saturate(524288, 20), 524287)
    expect("sat20 low", saturate(-524289, 20), -524288)
    expect("filter, h0 = 511/256, x0 = 32767", filter_tap(511, 0, 0, 32767, 0, 0), 32767)
    expect("filter, h0 = -2, x0 = 32767", filter_tap(-512, 0, 0, 32767, 0, 0), -32768)
    expect("filter, three taps of -2 on -32768",
           filter_tap(-512, -512, -512, -32768, -32768, -32768), 32767)
    expect("filter, two taps just inside", filter_tap(255, 1, 0, 32767, 32600, 0), 32766)
    expect("gain, y = 32767, g = 2047/1024", complex_gain(32767, 0, 2047, 0), (32767, 0))
    expect("gain, y = -32768, g = -2", complex_gain(-32768, -32768, -2048, 0), (32767, 32767))
    expect("gain, cross terms", complex_gain(20000, -20000, 1024, 1024), (32767, 0))


def identity():
    print("identity set")
    fields = unpack_set(IDENTITY_SET)
    expect("identity fields", fields, (0, 256, 0, 0, 1024, 0))
    expect("identity word", IDENTITY_SET, 0x0001_0000_0001_0000)
    expect("set round trip", unpack_set(pack_set(200, -512, 511, -1, -2048, 2047)),
           (200, -512, 511, -1, -2048, 2047))
    expect("set with negative h1 and g_im", pack_set(0, 0, -1, 0, 0, -1),
           (0xFFF << 50) | (0x3FF << 18))


def lfsr():
    print("code generator")
    chips = code.chips(32)
    expect("chips 0 to 13 from all ones", chips[:14], [0] * 14)
    expect("chip 14", chips[14], 1)
    expect("chips 15 to 27", chips[15:28], [0] * 13)
    expect("chips 28 to 31", chips[28:32], [1, 1, 0, 0])
    state = code.SEED
    for count in range(1, 40000):
        state, _ = code.step(state)
        if state == code.SEED:
            break
    expect("period", count, 32767)


def record():
    print("record layout")
    word = make_record([1, 2, 3, 4, 5, 6], 1, 0, 1, 677)
    expect("low half", word & ((1 << 64) - 1), 0x4000_0300_0020_0001)
    expect("high half", word >> 64, 0xAD00_0060_0005_0000)
    expect("dump 677: tag 21, en_all and gen in word 3", word >> 96, 0xAD00_0060)
    word = make_record([-1, 0, -524288, 524287, 0, -2], 0, 1, 0, 1023)
    expect("negative EI", word & 0xFFFFF, 0xFFFFF)
    expect("PI at its low bound", (word >> 40) & 0xFFFFF, 0x80000)
    expect("PQ across words 1 and 2", (word >> 60) & 0xFFFFF, 0x7FFFF)
    expect("gen, mixed and en_all in bits 122:120", (word >> 120) & 7, 0b010)
    expect("dump 1023: tag 31 in bits 127:123", word >> 123, 31)
    expect("LQ and flags in word 3", word >> 96, 0xFAFF_FFE0)
    fields = split_record(word)
    expect("split", (fields["EI"], fields["PI"], fields["PQ"], fields["LQ"], fields["tag"]),
           (-1, -524288, 524287, -2, 31))
    expect("correlator input of -1", -1 >> 6, -1)
    expect("correlator input of -65", -65 >> 6, -2)
    expect("correlator input of 32767", 32767 >> 6, 511)


def drive_round(core, gap=0, data=(0, 0, 0, 0), chirp=0):
    """Drive one full-rate round into a core model, after gap idle cycles."""
    for _ in range(gap):
        core.step(None)
    for slot in range(core.slots):
        first = 1 if slot == 0 else 0
        core.step((1, first, chirp & first) + tuple(data))
    return core.current_round


def settling():
    print("settling rounds")
    core = Core(16)
    core.apply_write(CODE_LAG, 3)
    core.apply_write(CTRL, 3)
    flags = [drive_round(core).settling for _ in range(7)]
    expect("CODE_LAG + 2 rounds settle after reset", flags, [True] * 5 + [False] * 2)
    number = core.current_round.number
    expect("gap of S - 1 cycles is no pause", drive_round(core, 7).settling, False)
    flags = [drive_round(core, 8 if index == 0 else 0).settling for index in range(6)]
    expect("gap of S cycles starts 5 settling rounds", flags, [True] * 5 + [False])
    expect("round number goes on after settling", core.current_round.number, number + 2)
    drive_round(core, 40)
    core.apply_write(CODE_LAG, 6)
    flags = [drive_round(core, 40 if index == 1 else 0).settling for index in range(10)]
    expect("pause during settling restarts with CODE_LAG 6", flags, [True] * 9 + [False])
    core.apply_write(CTRL, 1)
    drive_round(core, 40)
    core.apply_write(CTRL, 3)
    flags = [drive_round(core).settling for _ in range(8)]
    expect("corr_en low in settling resets the dump", (flags, core.current_round.number),
           ([True] * 7 + [False], 0))


def delay_line():
    print("delay line")
    core = Core(16)
    core.chan_en = core.active_en = core.all_channels & ~(1 << 6)
    for index in range(3):
        drive_round(core, data=(100 * index + 1, -100 * index - 1, 7, 7))
    for _ in range(8):
        core.step(None)
    expect("channel 6, neither active nor enabled, loads nothing", core.delay[6], [None, None])
    expect("counts of channels 6 and 7", core.line_count[6:8], [0, 2])
    last = [sample for sample in core.cx if sample.slot == 3][-1]
    expect("disabled channel 6 gives zero, channel 7 passes", last.output, [(0, 0), (7, 7)])

    # enable channel 6 one round before a chirp, with taps 64, 128, 64
    core.apply_write(ZERO_FILL, core.all_channels)
    core.apply_write(CHAN_EN, core.all_channels)
    drive_round(core, data=(1000, 0, 7, 7))
    expect("an enabled channel 6 loads before it is active", core.line_count[6], 1)
    taps = pack_set(0, 64, 128, 64, 1024, 0)
    core.shadow[6] = taps
    core.pending[6] = 1
    for slot in range(core.slots):
        core.step((1, 1 if slot == 0 else 0, 1 if slot == 0 else 0, 2000, 0, 7, 7))
    for _ in range(10):
        core.step(None)
    outputs = [sample for sample in core.cx if sample.slot == 3][-2:]
    expect("x2 taken as zero at count 1", outputs[1].output[0], (filter_tap(64, 128, 64, 2000, 1000, 0), 0))
    expect("fill bit of that sample", outputs[1].fill, [1, 0])
    expect("the round before the chirp was disabled", outputs[0].output[0], (0, 0))
    expect("ZERO_FILL shows channel 6", core.read_value(ZERO_FILL), 1 << 6)
    drive_round(core, data=(3000, 0, 7, 7))
    for _ in range(10):
        core.step(None)
    last = [sample for sample in core.cx if sample.slot == 3][-1]
    expect("count 2 uses both samples", last.output[0], (filter_tap(64, 128, 64, 3000, 2000, 1000), 0))
    expect("no fill bit at count 2", last.fill, [0, 0])


def zero_fill():
    print("zero fill register")
    core = Core(14)
    expect("ID revision 03", core.read_value(ID), 0xCA1B030E)
    expect("ZERO_FILL after reset", core.read_value(ZERO_FILL), 0)
    drive_round(core)
    drive_round(core)
    for _ in range(3):
        core.step(None)
    expect("every enabled channel fills after a reset", core.read_value(ZERO_FILL), 0x3FFF)
    core.apply_write(ZERO_FILL, 0xFFFF_00F0)
    expect("W1C clears the written bits", core.read_value(ZERO_FILL), 0x3F0F)

    # A fill event and a W1C landing in the same cycle: the event wins.
    core = Core(14)
    core.schedule_write(3, ZERO_FILL, 0x3)
    drive_round(core)
    for _ in range(2):
        core.step(None)
    expect("slot 0 fills in the cycle a W1C lands", core.read_value(ZERO_FILL), 0x3FFF)
    drive_round(core)
    for _ in range(3):
        core.step(None)
    core.apply_write(ZERO_FILL, 0x3FFF)
    drive_round(core)
    for _ in range(3):
        core.step(None)
    expect("no fill at count 2", core.read_value(ZERO_FILL), 0)


def fill_interrupt():
    print("zero-fill interrupt")
    core = Core(14)
    core.apply_write(IRQ_ENABLE, 0xFFFF_FFF0)
    expect("IRQ_ENABLE bit 4 alone", core.read_value(IRQ_ENABLE), 0x10)
    drive_round(core)
    expect("the first fill sets bit 4", core.read_value(IRQ_STATUS), 0x10)
    expect("and irq with it", core.irq_level(core.cycle), 1)
    core.apply_write(ZERO_FILL, 0x3FFF)
    expect("a ZERO_FILL clear keeps bit 4", core.read_value(IRQ_STATUS), 0x10)
    for _ in range(3):
        core.step(None)
    core.apply_write(IRQ_STATUS, 0x10)
    expect("W1C without a fill clears bit 4", core.read_value(IRQ_STATUS), 0)
    core.step(None)
    expect("irq level at the next cycle", core.irq_level(core.cycle), 0)

    # A fill event and a W1C of bit 4 landing in the same cycle: the event wins.
    core = Core(14)
    core.apply_write(IRQ_ENABLE, 0x10)
    core.schedule_write(3, IRQ_STATUS, 0x10)
    core.step((1, 1, 0, 0, 0, 0, 0))
    for _ in range(2):
        core.step(None)
    expect("bit 4 set in the cycle its W1C lands", core.read_value(IRQ_STATUS), 0x10)
    core.step((1, 0, 0, 0, 0, 0, 0))
    core.schedule_write(7, IRQ_STATUS, 0x10)
    for _ in range(4):
        core.step(None)
    expect("a W1C in the cycle after the mark clears it", core.read_value(IRQ_STATUS), 0)
    core.step(None, in_reset=True)
    expect("a core reset clears bit 4 and its enable",
           (core.read_value(IRQ_STATUS), core.read_value(IRQ_ENABLE)), (0, 0))
    expect("irq with them", core.irq_level(core.cycle), 0)


def dump_numbers():
    print("dump numbers")
    core = Core(16)
    core.apply_write(CTRL, 2)
    while not core.current_round or not core.current_round.in_dump:
        drive_round(core)
    core.dump_number = 31
    records = []
    while len(records) < 3:
        drive_round(core)
        if core.current_round.number == 3 and core.dumps:
            history_slot = core.dumps[-1][1]
            records.append((history_slot, core.read_value(STATUS) >> 8,
                            split_record(core.record_word(0, history_slot))["tag"]))
            if len(records) == 2:
                core.dump_number = 1023
    expect("dumps 31, 32 and 1023: slot, STATUS [17:8] and tag", records,
           [(31, 31, 0), (0, 32, 1), (31, 1023, 31)])
    expect("dump number wraps at 1,024", core.current_round.dump, 0)


def drive_dump_end(core, data=(0, 0, 0, 0)):
    """Drive full rounds up to the end of the current dump."""
    while core.current_round.number != ROUNDS_PER_DUMP - 1:
        drive_round(core, data=data)


def flush(core):
    for _ in range(16):
        core.step(None)


def record_fields(core, channel, history_slot, *names):
    fields = split_record(core.record_word(channel, history_slot))
    return tuple(fields[name] for name in names)


def stage_sets(core, channels, word):
    for channel in channels:
        core.shadow[channel] = word
        core.pending[channel] = 1


def dump_starts():
    print("first counted sample of a dump")
    core = Core(16)
    core.apply_write(CTRL, 2)
    while not drive_round(core, data=(128, 0, 128, 0)).in_dump:
        pass
    drive_dump_end(core, data=(128, 0, 128, 0))

    # round 0 of dump 1 holds slot 0 alone, and channel 4 is disabled in round 1
    core.step((1, 1, 0, 64, 0, 64, 0))
    every = core.all_channels
    core.chan_en = core.active_en = every & ~(1 << 4)
    drive_round(core, data=(64, 0, 64, 0))
    core.chan_en = core.active_en = every
    drive_dump_end(core, data=(64, 0, 64, 0))
    flush(core)
    expect("dump 0, channel 4: PI", record_fields(core, 4, 0, "PI"), (2048,))
    expect("dump 1, channel 0 from round 0: PI, en_all, mixed",
           record_fields(core, 0, 1, "PI", "en_all", "mixed"), (1024, 1, 0))
    expect("dump 1, channel 2 from round 1: PI, en_all, mixed",
           record_fields(core, 2, 1, "PI", "en_all", "mixed"), (1023, 1, 0))
    expect("dump 1, channel 4 from a disabled sample: PI, en_all, mixed",
           record_fields(core, 4, 1, "PI", "en_all", "mixed"), (1022, 0, 1))


def set_copies():
    print("set copies between counted samples")
    core = Core(16)
    core.apply_write(CTRL, 2)
    while not drive_round(core).in_dump:
        pass
    for _ in range(10):
        drive_round(core)
    half_gain = pack_set(0, 256, 0, 0, 512, 0)

    # Copy twice in settling rounds after a pause, the second time at the first
    # counted round, which slot 0 takes through its bypass.
    stage_sets(core, (0, 4, 8), half_gain)
    drive_round(core, gap=20, chirp=1)
    drive_round(core)
    stage_sets(core, (0, 4), IDENTITY_SET)
    drive_round(core, chirp=1)
    expect("generations after the copies", core.generation[:10:2], [0, 0, 0, 0, 1])

    # copy twice for channel 6 in the settling rounds before dump 1
    drive_dump_end(core)
    stage_sets(core, (6,), half_gain)
    drive_round(core, gap=20, chirp=1)
    stage_sets(core, (6,), IDENTITY_SET)
    drive_round(core, chirp=1)
    drive_dump_end(core)
    flush(core)
    flags = ("gen", "mixed", "en_all")
    expect("channel 0, copy at its counted chirp sample", record_fields(core, 0, 0, *flags), (0, 1, 1))
    expect("channel 2, no copy", record_fields(core, 2, 0, *flags), (0, 0, 1))
    expect("channel 4, two copies in settling rounds", record_fields(core, 4, 0, *flags), (0, 1, 1))
    expect("channel 8, one copy", record_fields(core, 8, 0, *flags), (1, 1, 1))
    expect("channel 6, two copies before the dump", record_fields(core, 6, 1, *flags), (0, 0, 1))


class Unparked:
    """Estimator stand-in that is never busy and parked only when told."""

    busy = 0

    def __init__(self):
        self.parked = 0

    def attach(self, core):
        pass

    def reset(self):
        pass

    def step(self, cycle, dump_done):
        pass

    def end_cycle(self, cycle):
        pass


PAUSE = 20


def chirp_after_pause(core):
    """Drive a chirp round after a pause, which copies in cycle PAUSE + 1 from now."""
    drive_round(core, gap=PAUSE, chirp=1)


def keep_marks():
    print("copies after a keep")
    stand_in = Unparked()
    core = Core(16, stand_in)
    core.apply_write(CTRL, 2)
    while not drive_round(core).in_dump:
        pass
    drive_dump_end(core)
    half_gain = pack_set(0, 256, 0, 0, 512, 0)
    flags = ("gen", "mixed", "en_all")

    # dump 1: keeps and copies in the pause and settling rounds before it
    for channel in (2, 4, 8):
        core.schedule_keep(core.cycle + 3, channel)
    stage_sets(core, (2, 4, 6, 8, 10), half_gain)
    copy = core.cycle + PAUSE + 1
    core.schedule_keep(copy, 10)
    core.schedule_keep(copy + 4, 6)
    chirp_after_pause(core)
    stage_sets(core, (4,), IDENTITY_SET)
    drive_round(core, chirp=1)
    drive_round(core)
    core.schedule_keep(core.cycle + 200, 8)
    drive_dump_end(core)
    flush(core)
    expect("copy after a keep", record_fields(core, 2, 1, *flags), (1, 1, 1))
    expect("two copies after a keep", record_fields(core, 4, 1, *flags), (0, 1, 1))
    expect("copy before the keep", record_fields(core, 6, 1, *flags), (1, 0, 1))
    expect("keep after the first sample", record_fields(core, 8, 1, *flags), (1, 0, 1))
    expect("keep in the cycle of the copy", record_fields(core, 10, 1, *flags), (1, 1, 1))
    expect("no keep and no copy", record_fields(core, 12, 1, *flags), (0, 0, 1))
    marked = sorted(channel for _, channel, dump in core.stale_records if dump == 1)
    expect("records mixed by the read-back mark alone", marked, [2, 4, 10])

    # dump 2: channel 0 takes the copy in its first sample, slot 0 of the chirp round
    core.schedule_keep(core.cycle + 3, 0)
    core.schedule_keep(core.cycle + 3, 12)
    stage_sets(core, (0, 12), half_gain)
    drive_round(core, gap=PAUSE)
    drive_round(core)
    chirp_round = drive_round(core, chirp=1)
    expect("the chirp round is round 0 of dump 2", (chirp_round.in_dump, chirp_round.number),
           (True, 0))
    drive_dump_end(core)
    flush(core)
    expect("copy at the first sample itself", record_fields(core, 0, 2, *flags), (1, 1, 1))
    expect("copy in round 0 ahead of the first sample", record_fields(core, 12, 2, *flags),
           (1, 1, 1))

    # dump 3: parked between the copy and the first sample
    core.schedule_keep(core.cycle + 3, 14)
    stage_sets(core, (14,), half_gain)
    chirp_after_pause(core)
    stand_in.parked = 1
    drive_round(core)
    stand_in.parked = 0
    drive_dump_end(core)
    flush(core)
    expect("parked after the copy", record_fields(core, 14, 3, *flags), (1, 0, 1))

    # dump 4: a parked cycle after the first sample
    core.schedule_keep(core.cycle + 3, 14)
    stage_sets(core, (14,), IDENTITY_SET)
    chirp_after_pause(core)
    drive_round(core)
    for _ in range(20):
        drive_round(core)
    stand_in.parked = 1
    core.step(None)
    stand_in.parked = 0
    drive_dump_end(core)
    flush(core)
    expect("parked after the first sample", record_fields(core, 14, 4, *flags), (0, 0, 1))


def pass_keeps():
    print("copy marks through estimator passes")
    estimator = Estimator()
    core = Core(16, estimator)
    core.table = [256] * 256
    core.apply_write(CTRL, 4)
    core.step(None)
    core.readback_copy = [1] * 16
    core.stale = [1] * 16
    keeps = {}
    cleared = {}

    def run(cycles):
        keeps.clear()
        cleared.clear()
        for _ in range(cycles):
            for channel in core.keeps.get(core.cycle, ()):
                keeps[channel] = core.cycle
            core.step(None)
            for channel in range(16):
                if channel not in cleared and not core.readback_copy[channel] | core.stale[channel]:
                    cleared[channel] = core.cycle - 1

    # init pass: every channel's keep clears its marks
    run(16 * 22 + 8)
    expect("init pass keeps every channel", sorted(keeps), list(range(16)))
    expect("marks clear in the cycle of each keep", cleared, keeps)

    # pass: channel 3 predicts, channel 5 skips, the others measure
    for channel in range(16):
        low = make_record([0, 0, 32768, 0, 0, 0], 0, 1 if channel == 3 else 0,
                          0 if channel == 5 else 1, 0)
        core.history[2 * (channel & 1)][channel >> 1] = low & ((1 << 64) - 1)
        core.history[2 * (channel & 1) + 1][channel >> 1] = low >> 64
    core.readback_copy = [1] * 16
    core.stale = [1] * 16
    dump_cycle = core.cycle + 1
    core.dump_done_queue[dump_cycle] = 0
    run(4000)
    expect("keep of a measured channel 225 cycles after its start", keeps[0] - dump_cycle - 1, 225)
    expect("keep of a predicted channel 37 cycles after its start", keeps[3] - dump_cycle - 1 - 3 * 238, 37)
    paths = {channel: kind for _, channel, kind in estimator.paths[16:]}
    expect("paths of channels 3 and 5", (paths[3], paths[5]), ("PRED", "SKIP"))
    expect("a skipped channel is read back but not kept", 5 in keeps, False)
    expect("its marks hold through the pass", (core.readback_copy[5], core.stale[5]), (1, 1))
    expect("measure and predict paths clear the marks at their keep",
           {channel: cycle for channel, cycle in cleared.items()},
           {channel: cycle for channel, cycle in keeps.items()})
    expect("every channel but 5 kept", sorted(keeps), [c for c in range(16) if c != 5])


def estimator_arithmetic():
    print("estimator arithmetic")
    expect("MAC tie +1.5 rounds up", mac(3, 1, 0, 1, False, False), 2)
    expect("MAC tie -1.5 rounds up", mac(-3, 1, 0, 1, False, False), -1)
    expect("MAC NEG before rounding", mac(3, 1, 10, 1, True, False), 9)
    expect("MAC NEG tie at F = 21", mac(3, 1 << 20, 0, 21, True, False), -1)
    expect("MAC saturates at 2^23", mac(1 << 22, 1 << 21, 0, 20, False, False), (1 << 23) - 1)
    expect("MAC wraps at 2^23", mac(1 << 22, 1 << 21, 0, 20, False, True), -(1 << 23))
    expect("ADD saturates", narrow((1 << 23) - 1 + 1, False), (1 << 23) - 1)
    expect("ADD wraps", narrow((1 << 23) - 1 + 1, True), -(1 << 23))
    expect("TIDX just under half an index", table_index(4095), (0, False))
    expect("TIDX at half an index", table_index(4096), (1, False))
    expect("TIDX below zero", table_index(-4097), (0, True))
    expect("TIDX at 255.5", table_index(2093056), (255, True))
    quotient = cordic_divide(131072, 65536)[2]
    expect("CDIV 1/2 within 1 LSB", abs(quotient - (1 << 20)) <= 1, True)
    quotient = cordic_divide(65536, -196608)[2]
    expect("CDIV -3 within 1 LSB", abs(quotient + 3 * (1 << 21)) <= 1, True)
    expect("CDIV saturates at 4", cordic_divide(65536, 5 * 65536)[2], (1 << 23) - 1)
    x_out, _, angle = cordic_vector(1000000, 0)
    expect("CVEC gain 1.6467602 on (1e6, 0)", abs(x_out - 1646760) <= 2, True)
    expect("CVEC angle of (1e6, 0)", abs(angle) <= 1, True)
    _, _, angle = cordic_vector(-1000000, -1)
    expect("CVEC angle of (-1e6, -1) near -0.5 turn", abs(angle + (1 << 23)) <= 2, True)
    _, _, angle = cordic_vector(0, 1000000)
    expect("CVEC angle of (0, 1e6) is a quarter turn", abs(angle - (1 << 22)) <= 1, True)
    x_out, y_out, _ = cordic_rotate(607253, 0, 1 << 22)
    expect("CROT by a quarter turn", (abs(x_out) <= 2, abs(y_out - 1000000) <= 2), (True, True))


def program_timing():
    print("estimator program timing")
    estimator = Estimator()
    core = Core(16, estimator)
    core.table = [256] * 256
    estimator.trace = []
    core.apply_write(CTRL, 4)
    for _ in range(16 * 22 + 8):
        core.step(None)
    for channel in range(16):
        low = make_record([0, 0, 32768, 0, 0, 0], 0, 1 if channel == 3 else 0,
                          0 if channel == 5 else 1, 0)
        core.history[2 * (channel & 1)][channel >> 1] = low & ((1 << 64) - 1)
        core.history[2 * (channel & 1) + 1][channel >> 1] = low >> 64
    core.dump_done_queue[core.cycle + 1] = 0
    for _ in range(4000):
        core.step(None)
    wrong = [(channel, address, cycle) for channel, address, cycle in estimator.trace
             if not PROGRAM_ROM[address].cycles[0] <= cycle <= PROGRAM_ROM[address].cycles[1]]
    expect("instructions issued at the chapter's cycles", wrong[:3], [])
    expect("measured, predicted, skipped", (estimator.meas_count, estimator.pred_count), (14, 1))
    expect("update_cycles with one skip and one predict", estimator.update_cycles,
           14 * 238 + 9 + 38)


def main():
    rounding()
    saturation()
    identity()
    lfsr()
    record()
    settling()
    delay_line()
    zero_fill()
    fill_interrupt()
    dump_numbers()
    dump_starts()
    set_copies()
    keep_marks()
    pass_keeps()
    estimator_arithmetic()
    program_timing()
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
