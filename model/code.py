"""Code generator LFSR"""

SEED = 0x7FFF


def step(lfsr):
    """Return (next lfsr, emitted chip) of one step."""
    chip = ((lfsr >> 14) ^ (lfsr >> 13)) & 1
    return ((lfsr << 1) | chip) & 0x7FFF, chip


def next_chip(lfsr):
    return ((lfsr >> 14) ^ (lfsr >> 13)) & 1


def chips(count, lfsr=SEED):
    result = []
    for _ in range(count):
        lfsr, chip = step(lfsr)
        result.append(chip)
    return result
