"""Bench clocks and the landing of a bus write"""

from fractions import Fraction

from .core import check

# bench clocks, as tb/abeam_cal_tb.sv sets them
HCLK_NS = "4.0"
PHASE_BASE_PS = 250
PHASE_STEP_PS = 1733
PHASE_SPAN_PS = 3500

# The bench waits for these edges around its resets before line 0.
FABRIC_RESET_EDGES = 10
CORE_RESET_EDGES = 48
IDENTIFY_EDGES = 12
SIZE_ERRORS = 3

# The RTL's crossing, counted in clk edges from the first clk edge that samples the
# request: a register takes a write at the fifth, and a read of a register is
# acknowledged at the sixth.
WRITE_EDGES = 5
READ_ACK_EDGES = 6

# A write is landed exactly only when no edge that orders it comes within this many
# picoseconds of the edge of the other process or clock.
GUARD_PS = 100


def picoseconds(ns):
    """Round a delay in ns to the bench's 1 ps precision, halves up."""
    return int(Fraction(str(ns)) * 1000 + Fraction(1, 2))


def seed_phase_ps(seed):
    return PHASE_BASE_PS + (seed * PHASE_STEP_PS) % PHASE_SPAN_PS


class BenchClocks:
    """clk and hclk of one bench run, in integer picoseconds, with the stim lines and
    hclk edges that the bench's start-up gives them."""

    def __init__(self, clk_ns="1.0", seed=0, hclk_ns=HCLK_NS):
        self.clk_ns = str(clk_ns)
        self.hclk_ns = str(hclk_ns)
        self.seed = seed
        period = Fraction(self.clk_ns)
        hperiod = Fraction(self.hclk_ns)
        self.clk_half = picoseconds(period / 2)
        self.clk = 2 * self.clk_half
        self.hclk_half = picoseconds(hperiod / 2)
        self.hclk = 2 * self.hclk_half
        self.drive = picoseconds(period / 10)
        self.hdrive = picoseconds(hperiod / 10)
        self.phase = seed_phase_ps(seed)
        self.line_zero = self._start_up()

    # edges

    def clk_edge(self, index):
        return (2 * index + 1) * self.clk_half

    def hclk_edge(self, index):
        return self.phase + self.hclk_half + index * self.hclk

    def clk_after(self, time, count=1):
        """Return the index of the count-th clk edge after time."""
        return max(0, (time - self.clk_half) // self.clk + 1) + count - 1

    def hclk_after(self, time, count=1):
        return max(0, (time - self.phase - self.hclk_half) // self.hclk + 1) + count - 1

    def apart(self, time, what, clock):
        """Refuse clocks that put an event of one clock on an edge of the other."""
        edge = self.clk_edge(self.clk_after(time) - 1) if clock == "clk" else \
            self.hclk_edge(self.hclk_after(time) - 1)
        check(edge != time, f"bench clocks {self.describe()}: {what} at {time} ps meets a {clock} edge")

    # start-up

    def _power_on_reset(self, start):
        fabric = self.hclk_edge(self.hclk_after(start, FABRIC_RESET_EDGES)) + self.hdrive
        core = self.clk_edge(self.clk_after(start, CORE_RESET_EDGES))
        if fabric > core:
            self.apart(fabric, "the release of hresetn", "clk")
        return self.clk_after(max(fabric, core))

    def _start_up(self):
        """Return the clk edge index of line 0, after the bench's ID read, its three
        size errors and the second power-on reset."""
        released = self._power_on_reset(0)
        launch = self.hclk_after(self.clk_edge(released) + self.drive, IDENTIFY_EDGES)
        request = self.hclk_edge(launch + 2)
        self.apart(request, "the request of the ID read", "clk")
        acknowledge = self.clk_edge(self.clk_after(request) + READ_ACK_EDGES)
        self.apart(acknowledge, "the acknowledge of the ID read", "hclk")
        response = self.hclk_after(acknowledge) + 3
        last = response + 4 * SIZE_ERRORS
        restart = self.hclk_edge(last + 1) + self.hdrive
        return self._power_on_reset(restart) + 2

    # lines

    def line_start(self, line):
        return self.clk_edge(self.line_zero + line)

    def line_at(self, time):
        """Return the stim line that the bench drives at time."""
        return (time - self.drive - self.clk_half) // self.clk - self.line_zero

    def hclk_edges_from(self, line):
        """Yield the hclk edges from the start of a line on."""
        index = self.hclk_after(self.line_start(line))
        while True:
            yield self.hclk_edge(index)
            index += 1

    def distance_to_clk(self, time):
        offset = (time - self.clk_half) % self.clk
        return min(offset, self.clk - offset)

    def distance_to_drive(self, time):
        offset = (time - self.clk_half - self.drive) % self.clk
        return min(offset, self.clk - offset)

    def write_landing(self, start):
        """Return the op line and the landing line of a write started at the hclk edge
        start, and the closest that its ordering edges come to the other clock."""
        line = self.line_at(start)
        request = start + 2 * self.hclk
        edge = (request - self.clk_half) // self.clk + 1
        guard = min(self.distance_to_drive(start), self.distance_to_clk(request))
        return line, edge + WRITE_EDGES - self.line_zero, guard

    def exact_write(self, earliest):
        """Return the op line and landing line of the first write from line earliest on
        whose edges keep GUARD_PS from the other clock."""
        for start in self.hclk_edges_from(earliest):
            line, landing, guard = self.write_landing(start)
            if line >= earliest and guard >= GUARD_PS:
                return line, landing
            check(line < earliest + 100, f"no write time kept its guard after line {earliest}")

    def describe(self):
        return (f"clk {self.clk / 1000:.3f} ns, hclk {self.hclk / 1000:.3f} ns at phase "
                f"{self.phase / 1000:.3f} ns (seed {self.seed})")
