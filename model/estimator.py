"""Estimator model"""

from .core import IRQ_CLAMP, IRQ_OVERRUN, IRQ_UPDATE_DONE, ModelError
from .fixed import round_shift, saturate, signed, wrap

# Microcode as listed in the chapter "Estimator", section "Program": label,
# the issue cycle within the channel on the path that runs it, instruction.
PROGRAM = """
INIT:         0  FETCH B
              1  BR FIRST, INITF
              2  LDI a, 2097152
              3  LDI paa, 4194304
              4  LDI ptt, 4194304
              5  LDI pth, 4194304
              6  LDI poo, 4194304
              7  LD qt, 4, HI
              8  ST 0, a, zero, zero
              9  ST 1, zero, zero, zero
             10  ST 2, paa, ptt, zero
             11  ST 3, pth, zero, zero
             12  ST 4, poo, qt, zero
             13  WAITR
             14  STK
             15  END INIT
INITF:        2  LDI a, 2097152
              3  LDI paa, 4194304
              4  LDI ptt, 4194304
              5  LDI pth, 4194304
              6  LDI poo, 4194304
              7  LDI qt, 16
              8  LDI c, 1048576
              9  LDI qa, 16
             10  LDI qth, 16
             11  LDI qom, 256
             12  ST 0, a, zero, zero
             13  ST 1, zero, zero, zero
             14  ST 2, paa, ptt, zero
             15  ST 3, pth, zero, zero
             16  ST 4, poo, qt, zero
             17  ST 5, c, qa, zero
             18  ST 6, qth, qom, zero
             19  WAITR
             20  STK
             21  END INIT
PASS:         0  FETCH HB
              1  LD 7, GEN
              2  LD gre, 7, GRE
              3  LD gim, 7, GIM
              4  LD tauk, 7, IDX
              5  LD th, 1, LO
              6  WAITR
              7  BR SKIP, SKIP
              8  BR PRED, PRED
              9  CVEC gre, gim
             10  LD om, 1, HI
             11  LD pto, 3, HI
             12  LD qth, 6, LO
             13  LD pth, 3, LO
             14  LD poo, 4, LO
             15  LD qom, 6, HI
             16  LD paa, 2, LO
             17  LD qa, 5, HI
             18  LD ptt, 2, HI
             19  LD qt, 4, HI
             20  LD c, 5, LO
             21  LD a, 0, LO
             22  LD tau, 0, HI
             23  LD cnt, 0, TOP
             24  LDI one, 1
             25  LDI one16, 65536
             26  LDI one21, 2097152
             27  LDI kc, 5094007
             28  LDI cinc, 256
             29  LDR t0, PI
             30  LDR t1, PQ
             31  MAC t6, pto, one, qth, 9
             32  MAC pto, poo, one, pto, 10
             33  ADD th, th, om, WRAP
             34  CVEC t0, t1
             35  ADD paa, paa, qa
             36  ADD ptt, ptt, qt
             37  MAC t7, poo, one, t6, 20
             38  ADD poo, poo, qom
             39  CGET t2, X
             40  CGET t3, Z
             41  MAC c, c, kc, zero, 23
             42  MAC t2, t2, kc, zero, 23
             43  ADD pth, pth, t7
          44-45  NOP 2
             46  MAC t4, t2, paa, zero, 21
          47-49  NOP 3
             50  MAC t5, t2, t4, one16, 25
          51-58  NOP 8
             59  CDIV t5, one16
             60  NOP 1
             61  CGET t0, X
             62  CGET t1, Z
             63  MAC t0, t0, c, zero, 14
             64  SUB t1, t1, t3, WRAP
             65  NOP 1
             66  SUB t1, t1, th, WRAP
             67  MAC t3, t2, a, t0, 21, NEG
             68  MAC t6, t0, pth, zero, 21
             69  MAC t7, t0, pto, zero, 21
             70  MAC t1, t0, t1, zero, 23
             71  NOP 1
             72  MAC t2, t0, t6, one16, 25
          73-83  NOP 11
             84  CDIV t2, one16
             85  NOP 1
             86  CGET t5, Z
             87  NOP 1
             88  MAC t5, t4, t5, zero, 20
             89  ADD cnt, cnt, cinc, WRAP
          90-91  NOP 2
             92  MAC a, t5, t3, a, 21
             93  MAC paa, t5, t4, paa, 21, NEG
             94  LDR t4, EI
             95  LDR t5, EQ
         96-108  NOP 13
            109  CVEC t4, t5
            110  NOP 1
            111  CGET t2, Z
            112  NOP 1
            113  MAC t4, t6, t2, zero, 20
            114  MAC t5, t7, t2, zero, 20
        115-116  NOP 2
            117  MAC th, t4, t1, th, 19, WRAP
            118  MAC om, t5, t1, om, 29, WRAP
            119  MAC pth, t4, t6, pth, 21, NEG
            120  MAC pto, t4, t7, pto, 21, NEG
            121  MAC poo, t5, t7, poo, 21, NEG
            122  LDR t4, LI
            123  LDR t5, LQ
        124-133  NOP 10
            134  CVEC t4, t5
            135  NOP 1
            136  CGET t3, X
            137  NOP 1
            138  MAC t3, t3, c, zero, 14
            139  SUB t7, zero, th, WRAP
            140  ST 1, th, om, zero
            141  ST 3, pth, pto, zero
            142  ST 4, poo, qt, zero
            143  ADD t2, t3, t0
            144  SUB t0, tauk, tau
        145-158  NOP 14
            159  CDIV a, one21
            160  NOP 1
            161  CGET t1, X
            162  NOP 1
            163  MAC t1, t1, c, zero, 14
        164-166  NOP 3
            167  ADD t2, t2, t1
            168  SUB t3, t3, t1
            169  MAC t4, t2, ptt, zero, 21
            170  MAC t3, t2, t0, t3, 21
        171-172  NOP 2
            173  MAC t5, t2, t4, one16, 25
        174-183  NOP 10
            184  CDIV t5, one16
            185  NOP 1
            186  CGET t6, Z
            187  NOP 1
            188  MAC t6, t6, kc, zero, 23
        189-208  NOP 20
            209  CROT t6, zero, t7
            210  NOP 1
            211  CGET t5, Z
            212  NOP 1
            213  MAC t5, t4, t5, zero, 20
        214-216  NOP 3
            217  MAC tau, t5, t3, tau, 21
            218  MAC ptt, t5, t4, ptt, 21, NEG
        219-220  NOP 2
            221  TIDX tau
            222  ST 0, a, tau, cnt
            223  ST 2, paa, ptt, zero
            224  STK
        225-235  NOP 11
            236  STAGE
            237  END MEAS
PRED:         9  LDI one, 1
             10  LD om, 1, HI
             11  LD paa, 2, LO
             12  LD ptt, 2, HI
             13  LD pth, 3, LO
             14  LD pto, 3, HI
             15  LD poo, 4, LO
             16  LD qt, 4, HI
             17  LD qa, 5, HI
             18  LD qth, 6, LO
             19  LD qom, 6, HI
          20-21  NOP 2
             22  MAC t0, pto, one, qth, 9
             23  MAC pto, poo, one, pto, 10
             24  ADD th, th, om, WRAP
             25  ADD paa, paa, qa
             26  ADD ptt, ptt, qt
             27  MAC t1, poo, one, t0, 20
             28  ADD poo, poo, qom
          29-30  NOP 2
             31  ADD pth, pth, t1
             32  ST 1, th, om, zero
             33  ST 2, paa, ptt, zero
             34  ST 3, pth, pto, zero
             35  ST 4, poo, qt, zero
             36  STK
             37  END PRED
SKIP:         8  END SKIP
"""

REGISTERS = {
    "zero": 0, "a": 1, "tau": 2, "cnt": 3, "th": 4, "om": 5, "paa": 6, "ptt": 7,
    "pth": 8, "pto": 9, "poo": 10, "qt": 11, "c": 12, "qa": 13, "qth": 14, "qom": 15,
    "gre": 16, "gim": 17, "tauk": 18, "one": 19, "one16": 20, "one21": 21, "kc": 22,
    "cinc": 23,
}
REGISTERS.update({f"t{index}": 24 + index for index in range(8)})

RECORD_FIELDS = ("EI", "EQ", "PI", "PQ", "LI", "LQ")
CORDIC_OUTPUTS = ("X", "Y", "Z")
ANGLES = (8388608, 4952084, 2616545, 1328199, 666677, 333664, 166872, 83441,
          41721, 20861, 10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20, 10,
          5, 3, 1)

STOPPED, INIT, IDLE, PASS = range(4)


class Instruction:
    __slots__ = ("address", "label", "cycles", "opcode", "operands", "options", "text")

    def __init__(self, address, label, cycles, text):
        self.address = address
        self.label = label
        self.cycles = cycles
        self.text = text
        opcode, _, rest = text.partition(" ")
        self.opcode = opcode
        fields = [field.strip() for field in rest.split(",")] if rest else []
        self.options = {field for field in fields if field in ("NEG", "WRAP")}
        self.operands = [field for field in fields if field not in ("NEG", "WRAP")]


def parse_program(text):
    program = []
    labels = {}
    for line in text.strip("\n").splitlines():
        label = ""
        if ":" in line[:7]:
            label = line[:7].split(":")[0].strip()
        cycles = line[7:15].strip()
        first, _, last = cycles.partition("-")
        span = (int(first), int(last or first))
        instruction = Instruction(len(program), label, span, line[17:].strip())
        if label:
            labels[label] = instruction.address
        program.append(instruction)
    return program, labels


PROGRAM_ROM, LABELS = parse_program(PROGRAM)


def number(text):
    return int(text.replace("_", ""))


def narrow(value, wrap_result):
    return wrap(value, 24) if wrap_result else saturate(value, 24)


def check_width(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ModelError(f"CORDIC {what} leaves its {bits}-bit register")
    return value


def cordic_vector(x, y):
    if x >= 0:
        big_x, big_y, z = 4 * x, 4 * y, 0
    elif y >= 0:
        big_x, big_y, z = 4 * y, -4 * x, 1 << 24
    else:
        big_x, big_y, z = -4 * y, 4 * x, -(1 << 24)
    for i, angle in enumerate(ANGLES):
        if big_y >= 0:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + angle
        else:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - angle
        z = wrap(z, 26)
        check_width(big_x, 30, "X")
        check_width(big_y, 30, "Y")
    return (saturate((big_x + 2) >> 2, 24), saturate((big_y + 2) >> 2, 24),
            wrap((z + 2) >> 2, 24))


def cordic_rotate(x, y, angle_in):
    if angle_in >= 1 << 22:
        big_x, big_y, z = -4 * y, 4 * x, 4 * angle_in - (1 << 24)
    elif angle_in < -(1 << 22):
        big_x, big_y, z = 4 * y, -4 * x, 4 * angle_in + (1 << 24)
    else:
        big_x, big_y, z = 4 * x, 4 * y, 4 * angle_in
    for i, angle in enumerate(ANGLES):
        if z >= 0:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - angle
        else:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + angle
        z = wrap(z, 26)
        check_width(big_x, 30, "X")
        check_width(big_y, 30, "Y")
    return (saturate((big_x + 2) >> 2, 24), saturate((big_y + 2) >> 2, 24),
            wrap((z + 2) >> 2, 24))


def cordic_divide(x, y):
    big_x, big_y, z = 4 * x, 4 * y, 0
    for k in range(24):
        s = k - 2
        if s == -2:
            step = big_x << 2
        elif s == -1:
            step = big_x << 1
        else:
            step = big_x >> s
        if (big_y >= 0) == (big_x >= 0):
            big_y -= step
            z += 1 << (21 - s)
        else:
            big_y += step
            z -= 1 << (21 - s)
        check_width(big_y, 30, "Y")
        check_width(z, 26, "Z")
    return (saturate((big_x + 2) >> 2, 24), saturate((big_y + 2) >> 2, 24),
            saturate(z, 24))


def mac(a, b, c, shift, negate, wrap_result):
    product = a * b
    if negate:
        product = -product
    if shift:
        product = (product + (1 << (shift - 1))) >> shift
    return narrow(c + product, wrap_result)


def table_index(value):
    index = (value + (1 << 12)) >> 13
    if index < 0:
        return 0, True
    if index > 255:
        return 255, True
    return index, False


class Estimator:
    def __init__(self):
        self.core = None
        self.channels = 16
        self.registers = [None] * 32
        self.registers[0] = 0
        self.trace = None
        self.reset()

    def attach(self, core):
        self.core = core
        self.channels = core.channels

    def reset(self):
        self.mode = STOPPED
        self.init_done = False
        self.update_cycles = 0
        self.meas_count = 0
        self.pred_count = 0
        self.starts = {}
        self.ends = {}
        self.cordic = []
        self.cordic_issued = None
        self.pc = 0
        self.channel = 0
        self.channel_start = 0
        self.next_issue = 0
        self.dump_cycle = 0
        self.history_slot = 0
        self.record = None
        self.readback = None
        self.kept_generation = None
        self.waiting = set()
        self.captured = set()
        self.epoch = 0
        self.taps = None
        self.index = None
        self.ready = [0] * 32
        self.written = set()
        self.staged = []
        self.paths = []
        self.rotation = 0
        self.edges = []

    # status

    @property
    def busy(self):
        return 1 if self.mode in (INIT, PASS) else 0

    @property
    def parked(self):
        return 1 if self.mode == STOPPED and not self.core.est_en else 0

    def settle_cycles(self):
        return 22 * self.channels + 4

    # scheduling helpers

    def at_start(self, cycle, action):
        self.starts.setdefault(cycle, []).append(action)

    def at_end(self, cycle, action):
        self.ends.setdefault(cycle, []).append(action)

    def set_mode(self, cycle, mode):
        before = self.busy
        self.mode = mode
        if self.busy != before:
            self.core.note("est_busy_edge", cycle + 1)

    def read(self, register, cycle):
        if register == 0:
            return 0
        if self.ready[register] > cycle:
            raise ModelError(f"estimator reads r{register} at {cycle} before it is written")
        if register not in self.written:
            raise ModelError(f"estimator reads r{register} on channel {self.channel} "
                                 f"before writing it")
        return self.registers[register]

    def write(self, register, value, cycle):
        """Write a register at the end of cycle."""
        if register == 0:
            return
        self.ready[register] = cycle + 1
        self.written.add(register)

        def land(_, register=register, value=value):
            self.registers[register] = value
        self.at_end(cycle, land)

    # one cycle

    def step(self, cycle, dump_done):
        core = self.core
        for action in self.starts.pop(cycle, ()):
            action(cycle)
        est_en = core.est_en
        mode = self.mode
        if mode == STOPPED:
            if est_en:
                self.start_init(cycle)
        elif mode == IDLE:
            if not est_en:
                self.set_mode(cycle, STOPPED)
            elif dump_done is not None:
                self.start_pass(cycle, dump_done)
        else:
            if mode == PASS and dump_done is not None:
                core.note("overrun")
                self.at_start(cycle + 1, lambda _: core.raise_event(IRQ_OVERRUN))
            if cycle >= self.next_issue:
                self.issue(cycle)

    def end_cycle(self, cycle):
        for action in self.ends.pop(cycle, ()):
            action(cycle)

    def start_init(self, cycle):
        self.set_mode(cycle, INIT)
        self.update_cycles = 0
        self.meas_count = 0
        self.pred_count = 0
        self.core.note("init_start")
        self.begin_channel(0, cycle + 1)

    def start_pass(self, cycle, history_slot):
        self.set_mode(cycle, PASS)
        self.dump_cycle = cycle
        self.history_slot = history_slot
        self.core.note("pass_start")
        self.begin_channel(0, cycle + 1)

    def begin_channel(self, channel, cycle):
        self.channel = channel
        self.channel_start = cycle
        self.pc = LABELS["INIT"] if self.mode == INIT else LABELS["PASS"]
        self.next_issue = cycle
        self.written = set()
        self.kept_generation = None
        self.generation_ready = 1 << 62
        self.record_ready = 1 << 62

    # instructions

    def issue(self, cycle):
        instruction = PROGRAM_ROM[self.pc]
        if self.trace is not None:
            self.trace.append((self.channel, instruction.address, cycle - self.channel_start))
        handler = getattr(self, "op_" + instruction.opcode)
        self.pc += 1
        self.next_issue = cycle + 1
        handler(instruction, cycle)

    def reg(self, name, cycle):
        return self.read(REGISTERS[name], cycle)

    def op_NOP(self, instruction, cycle):
        self.next_issue = cycle + number(instruction.operands[0])

    def op_ADD(self, instruction, cycle):
        rd, ra, rb = instruction.operands
        value = narrow(self.reg(ra, cycle) + self.reg(rb, cycle), "WRAP" in instruction.options)
        self.write(REGISTERS[rd], value, cycle + 1)

    def op_SUB(self, instruction, cycle):
        rd, ra, rb = instruction.operands
        value = narrow(self.reg(ra, cycle) - self.reg(rb, cycle), "WRAP" in instruction.options)
        self.write(REGISTERS[rd], value, cycle + 1)

    def op_LDI(self, instruction, cycle):
        rd, value = instruction.operands
        self.write(REGISTERS[rd], signed(number(value), 24), cycle + 1)

    def op_LDR(self, instruction, cycle):
        rd, field = instruction.operands
        if "H" not in self.captured:
            raise ModelError(f"LDR before the record arrived, cycle {cycle}")
        index = RECORD_FIELDS.index(field)
        self.write(REGISTERS[rd], self.record_sums[index], cycle + 1)

    def cordic_output(self, cycle):
        done = [result for complete, result in self.cordic if complete < cycle]
        if not done:
            raise ModelError(f"CORDIC output read at {cycle} before any result")
        return done[-1]

    def op_CGET(self, instruction, cycle):
        rd, output = instruction.operands
        value = self.cordic_output(cycle)[CORDIC_OUTPUTS.index(output)]
        self.write(REGISTERS[rd], value, cycle + 1)

    def op_MAC(self, instruction, cycle):
        rd, ra, rb, rc, shift = instruction.operands
        a, b = self.reg(ra, cycle), self.reg(rb, cycle)
        shift = number(shift)
        negate = "NEG" in instruction.options
        value = mac(a, b, self.reg(rc, cycle), shift, negate, "WRAP" in instruction.options)
        self.write(REGISTERS[rd], value, cycle + 3)

        # note negated products that lie exactly halfway
        if negate and shift and (a * b) % (1 << shift) == 1 << (shift - 1):
            self.core.note("negated_tie", cycle)

    def state_address(self, word):
        return 8 * self.channel + word

    def op_LD(self, instruction, cycle):
        operands = instruction.operands
        if len(operands) == 2:
            word, field = operands
            rd = None
        else:
            rd, word, field = operands
        address = self.state_address(number(word))
        core = self.core

        def fetch(_):
            value = core.state[address]
            if value is None:
                raise ModelError(f"estimator reads undefined state word {address}")
            if field == "LO":
                result = signed(value, 24)
            elif field == "HI":
                result = signed(value >> 24, 24)
            elif field == "TOP":
                result = signed(((value >> 48) & 0xFFFF) << 8, 24)
            elif field == "GRE":
                result = signed(value >> 38, 12) << 11
            elif field == "GIM":
                result = signed(value >> 50, 12) << 11
            elif field == "IDX":
                result = (value & 0xFF) << 13
            elif field == "GEN":
                generation = (value >> 62) & 1
                self.at_end(cycle + 3, lambda _: setattr(self, "kept_generation", generation))
                self.generation_ready = cycle + 5
                return
            else:
                raise ModelError(f"unknown LD field {field}")
            self.at_end(cycle + 3, lambda _: self.land(REGISTERS[rd], result))
        if rd is not None:
            self.ready[REGISTERS[rd]] = cycle + 4
            self.written.add(REGISTERS[rd])
        self.at_start(cycle + 1, fetch)

    def land(self, register, value):
        if register:
            self.registers[register] = value

    def store(self, cycle, address, value):
        core = self.core

        def commit(_):
            core.state[address] = value
        self.at_end(cycle + 1, commit)

    def op_ST(self, instruction, cycle):
        word, ra, rb, rc = instruction.operands
        value = (self.reg(ra, cycle) & 0xFFFFFF)
        value |= (self.reg(rb, cycle) & 0xFFFFFF) << 24
        value |= ((self.reg(rc, cycle) >> 8) & 0xFFFF) << 48
        self.store(cycle, self.state_address(number(word)), value)

    def op_STK(self, instruction, cycle):
        if "B" not in self.captured:
            raise ModelError(f"STK before the read-back arrived, cycle {cycle}")
        word, generation = self.readback
        self.store(cycle, self.state_address(7), word | (generation << 62))
        self.core.schedule_keep(cycle + 1, self.channel)

    def start_cordic(self, cycle, result):
        if self.cordic_issued is not None and cycle - self.cordic_issued < 25:
            raise ModelError(f"CORDIC issued {cycle - self.cordic_issued} cycles apart")
        self.cordic_issued = cycle
        self.cordic = self.cordic[-1:] + [(cycle + 26, result)]

    def op_CVEC(self, instruction, cycle):
        ra, rb = instruction.operands
        self.start_cordic(cycle, cordic_vector(self.reg(ra, cycle), self.reg(rb, cycle)))

    def op_CROT(self, instruction, cycle):
        ra, rb, rc = instruction.operands
        self.rotation = self.reg(rc, cycle)
        self.start_cordic(cycle, cordic_rotate(self.reg(ra, cycle), self.reg(rb, cycle),
                                               self.reg(rc, cycle)))

    def op_CDIV(self, instruction, cycle):
        ra, rb = instruction.operands
        self.start_cordic(cycle, cordic_divide(self.reg(ra, cycle), self.reg(rb, cycle)))

    def op_FETCH(self, instruction, cycle):
        kinds = instruction.operands[0]
        self.epoch += 1
        epoch = self.epoch
        self.waiting = set(kinds)
        self.captured = set()
        channel = self.channel
        core = self.core
        if "B" in kinds:
            def snapshot(_):
                self.snapshot = core.lane_set(channel)

            def capture_set(_):
                if self.epoch == epoch:
                    self.readback = self.snapshot
                    self.captured.add("B")
            self.at_start(cycle + 2, snapshot)
            self.at_end(cycle + 5, capture_set)
        if "H" in kinds:
            history_slot = self.history_slot

            def capture_record(now):
                if self.epoch == epoch:
                    self.take_record(core.record_word(channel, history_slot), now)
                    self.captured.add("H")

            # The read takes its banks in cycle t+3 unless dump writes hold them, and then
            # in the first cycle after the writes, which delays the capture as long. Writes
            # after the read leave its data alone, since the banks' read data register
            # loads only after a read.
            def read_record(now):
                delay = core.history_delay(now - 2)
                if delay:
                    core.check_history_quiet(now - 4, now - 3)
                    core.note("record_wait", now - 2)
                    self.at_end(now + delay, capture_record)
                else:
                    core.check_history_quiet(now - 4, now - 2)
                    capture_record(now)
            self.at_end(cycle + 5, read_record)

    def take_record(self, word, cycle):
        if word is None:
            raise ModelError("estimator reads an undefined history record")
        self.record_word = word
        self.record_ready = cycle + 2
        self.record_sums = [signed(word >> (20 * index), 20) for index in range(6)]
        self.record_flags = ((word >> 120) & 1, (word >> 121) & 1, (word >> 122) & 1)

    def op_WAITR(self, instruction, cycle):
        if not self.waiting <= self.captured:
            self.pc -= 1

    def op_BR(self, instruction, cycle):
        # BR reads flags registered the cycle before, so a record counts from
        # the second cycle after its capture and the kept generation from the
        # fifth after its LD.
        condition, label = instruction.operands
        if condition in ("SKIP", "PRED") and self.record_ready > cycle:
            raise ModelError(f"BR {condition} at {cycle} before its record flags")
        if condition == "PRED" and self.generation_ready > cycle:
            raise ModelError(f"BR PRED at {cycle} before the kept generation")
        if condition == "SKIP":
            taken = self.record_flags[2] == 0
        elif condition == "PRED":
            generation, mixed, _ = self.record_flags
            if self.kept_generation is None:
                raise ModelError("BR PRED before the kept generation is loaded")
            taken = bool(mixed) or generation != self.kept_generation
        elif condition == "FIRST":
            taken = not self.init_done
        else:
            taken = True
        if taken:
            self.pc = LABELS[label]

    def op_TIDX(self, instruction, cycle):
        index, clamped = table_index(self.reg(instruction.operands[0], cycle))
        core = self.core

        def fetch(now):
            word = core.table[index]
            core.note(f"table_read:{index}", now)
            if word is None:
                raise ModelError(f"estimator reads undefined table word {index}")
            if clamped:
                core.raise_event(IRQ_CLAMP)
                core.note("clamp", now)

            def capture(_):
                self.taps = word & 0x3FFFFFFF
                self.index = index
            self.at_end(cycle + 3, capture)
        self.at_start(cycle + 1, fetch)

    def op_STAGE(self, instruction, cycle):
        x_out, y_out, _ = self.cordic_output(cycle)
        g_re = saturate(round_shift(x_out, 11), 12)
        g_im = saturate(round_shift(y_out, 11), 12)

        # Keep how close a rotation from the second quadrant (+0.25 to +0.5 turn)
        # came to a rounding edge of the gains, where its pre-rotation shows.
        if self.rotation >= 1 << 22:
            distance = min(min((value + 1024) % 2048, 2048 - (value + 1024) % 2048)
                           for value in (x_out, y_out))
            self.edges.append((cycle + 1, self.channel, distance))
        if self.taps is None:
            raise ModelError("STAGE before TIDX")
        word = self.index | (self.taps << 8) | ((g_re & 0xFFF) << 38) | ((g_im & 0xFFF) << 50)
        channel = self.channel
        core = self.core
        valid = cycle + 1
        core.schedule_shadow_write(valid + 3, channel, word)
        self.staged.append((valid, channel, word))
        core.note("cw", valid)
        elapsed = min(valid - self.dump_cycle, 65535)

        def account(_):
            self.update_cycles = max(self.update_cycles, elapsed)
        self.at_end(valid, account)

    def op_END(self, instruction, cycle):
        kind = instruction.operands[0]
        core = self.core
        if kind == "MEAS":
            self.meas_count = (self.meas_count + 1) & 0xFFFF
        elif kind == "PRED":
            self.pred_count = (self.pred_count + 1) & 0xFFFF
        core.note(f"end_{kind.lower()}", cycle)
        self.paths.append((cycle, self.channel, kind))
        last = self.channel == self.channels - 1
        if last and self.mode == INIT:
            self.init_done = True
        if last and self.mode == PASS:
            core.note("update_done", cycle + 1)
            self.at_start(cycle + 1, lambda _: core.raise_event(IRQ_UPDATE_DONE))
        if not core.est_en:
            self.set_mode(cycle, STOPPED)
        elif last:
            self.set_mode(cycle, IDLE)
        else:
            self.begin_channel(self.channel + 1, cycle + 1)
