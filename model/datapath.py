"""Lane datapath arithmetic"""

from .fixed import round_shift, saturate, signed_field

IDENTITY_SET = (256 << 8) | (1024 << 38)


def pack_set(phase, h0, h1, h2, g_re, g_im):
    word = phase & 0xFF
    word |= (h0 & 0x3FF) << 8
    word |= (h1 & 0x3FF) << 18
    word |= (h2 & 0x3FF) << 28
    word |= (g_re & 0xFFF) << 38
    word |= (g_im & 0xFFF) << 50
    return word


def unpack_set(word):
    return (
        word & 0xFF,
        signed_field(word, 8, 10),
        signed_field(word, 18, 10),
        signed_field(word, 28, 10),
        signed_field(word, 38, 12),
        signed_field(word, 50, 12),
    )


def filter_tap(h0, h1, h2, x0, x1, x2):
    return saturate(round_shift(h0 * x0 + h1 * x1 + h2 * x2, 8), 16)


def complex_gain(y_i, y_q, g_re, g_im):
    o_i = saturate(round_shift(y_i * g_re - y_q * g_im, 10), 16)
    o_q = saturate(round_shift(y_i * g_im + y_q * g_re, 10), 16)
    return o_i, o_q


def correct(coefficients, sample, previous, before):
    """Return the corrected (I, Q) of one sample.

    coefficients is an unpacked set; sample, previous and before are the
    (I, Q) pairs x0, x1 and x2 of the channel.
    """
    _, h0, h1, h2, g_re, g_im = coefficients
    y_i = filter_tap(h0, h1, h2, sample[0], previous[0], before[0])
    y_q = filter_tap(h0, h1, h2, sample[1], previous[1], before[1])
    return complex_gain(y_i, y_q, g_re, g_im)
