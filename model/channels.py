"""Synthetic receive channels"""

import random
from decimal import Decimal, getcontext

from .fixed import saturate

# Integer trigonometry keeps the stimulus identical on every host, which a
# libm sin or cos would not promise to the last bit.
FRACTION = 60
getcontext().prec = 60
PI = int(Decimal("3.14159265358979323846264338327950288419716939937510582097494")
         * (1 << FRACTION))
TURN = 1 << 32
TAPS = (-1, 0, 1, 2)


def _series(x):
    """Return (sin x, cos x) for 0 <= x <= pi/4, both in Q60."""
    one = 1 << FRACTION
    x2 = (x * x) >> FRACTION
    sine, term = x, x
    cosine, term_c = one, one
    for n in range(1, 16):
        term = -(term * x2 >> FRACTION) // ((2 * n) * (2 * n + 1))
        term_c = -(term_c * x2 >> FRACTION) // ((2 * n - 1) * (2 * n))
        sine += term
        cosine += term_c
    return sine, cosine


def cos_sin(angle):
    """Return (cos, sin) in Q30 of angle given in 2^-32 turns."""
    angle %= TURN
    octant = angle >> 29
    offset = angle & ((1 << 29) - 1)
    if octant & 1:
        offset = (1 << 29) - offset
    x = (offset * 2 * PI) >> 32
    sine, cosine = _series(x)
    if octant in (1, 2, 5, 6):
        sine, cosine = cosine, sine
    if octant in (2, 3, 4, 5):
        cosine = -cosine
    if octant >= 4:
        sine = -sine
    shift = FRACTION - 30
    return ((cosine + (1 << (shift - 1))) >> shift,
            (sine + (1 << (shift - 1))) >> shift)


def lagrange_weights(delay):
    """Return Q30 weights of taps at lags -1, 0, 1, 2 for a delay in 2^-16 samples."""
    nodes = TAPS
    unit = 1 << 16
    weights = []
    for j in nodes:
        numerator = 1
        denominator = 1
        for k in nodes:
            if k != j:
                numerator *= delay - k * unit
                denominator *= (j - k) * unit
        scaled = numerator * (1 << 30)
        weights.append((2 * scaled + denominator) // (2 * denominator)
                       if denominator > 0 else
                       (2 * -scaled - denominator) // (-2 * denominator))
    return weights


class Channel:
    """One receive channel seeing the injected code.

    gain is in 2^-16, phase and rate in 2^-32 turns (rate per round), delay
    in 2^-16 samples, noise the standard deviation in LSB of S.15.
    """

    def __init__(self, gain, phase, rate, delay, level, noise, seed):
        self.gain = gain
        self.phase = phase
        self.rate = rate
        self.delay = delay
        self.level = level
        self.noise = noise
        self.random = random.Random(seed)
        self.weights = lagrange_weights(delay)

    def sample(self, chips, index, lag):
        """Return (I, Q) for round index, where chips[m] is the chip of round m."""
        seen = []
        for tap in TAPS:
            m = index - lag - tap
            seen.append(chips[m] if 0 <= m < len(chips) else None)
        return self.sample_seen(seen, index)

    def sample_seen(self, seen, index):
        """Return (I, Q) for round index from the chip at each tap, None for no code."""
        signal = 0
        for chip, weight in zip(seen, self.weights):
            if chip is not None:
                signal += weight if chip == 0 else -weight
        cosine, sine = cos_sin(self.phase + self.rate * index)
        amplitude = self.gain * self.level
        scale = 16 + 30 + 30
        values = []
        for part in (cosine, sine):
            value = amplitude * signal * part
            value = (value + (1 << (scale - 1))) >> scale
            value += self.gaussian()
            values.append(saturate(value, 16))
        return values[0], values[1]

    def gaussian(self):
        if not self.noise:
            return 0
        total = 0
        for _ in range(4):
            total += self.random.getrandbits(16) - 32768
        # four uniforms of variance 2^32/12 give a variance of 2^32/3
        return (total * self.noise * 887 + (1 << 24)) >> 25
