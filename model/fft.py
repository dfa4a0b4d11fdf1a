"""FFT and IFFT arithmetic model"""

import math

SIZE = 64
TWIDDLE_ONE = 16384
TWIDDLE_SHIFT = 14


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def bit_reverse(value, bits=6):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def cmul(a, b, shift, out_width):
    real = a[0] * b[0] - a[1] * b[1]
    imag = a[0] * b[1] + a[1] * b[0]
    half = 1 << (shift - 1)
    return (saturate((real + half) >> shift, out_width),
            saturate((imag + half) >> shift, out_width))


def twiddle(exponent, inverse=False):
    """W64 to the power exponent, or its conjugate, as 16-bit integers."""
    angle = 2.0 * math.pi * exponent / SIZE
    real = math.floor(TWIDDLE_ONE * math.cos(angle) + 0.5)
    imag = math.floor(TWIDDLE_ONE * math.sin(angle) + 0.5)
    return (real, imag if inverse else -imag)


def twiddle64_exponent(position):
    return (position & 15) * (2 * ((position >> 4) & 1) + ((position >> 5) & 1))


def twiddle16_exponent(position):
    return 4 * (position & 3) * (2 * ((position >> 2) & 1) + ((position >> 3) & 1))


def twiddle64_table(inverse=False):
    return [twiddle(twiddle64_exponent(p), inverse) for p in range(SIZE)]


def twiddle16_table(inverse=False):
    return [twiddle(twiddle16_exponent(p), inverse) for p in range(16)]


class Counter:
    """Counts saturation events by stage name."""

    def __init__(self):
        self.events = {}

    def add(self, name, count):
        if count:
            self.events[name] = self.events.get(name, 0) + count


def _saturate_pair(value, width, name, stats):
    result = (saturate(value[0], width), saturate(value[1], width))
    if stats is not None:
        stats.add(name, (result[0] != value[0]) + (result[1] != value[1]))
    return result


def _butterfly_stage(values, span, rotate_bit, inverse, halve, width, name, stats):
    """One single-path delay feedback stage as it acts on a whole frame.

    The element at position p + span is multiplied by -j (+j when inverse)
    before the butterfly when rotate_bit is set in its position.
    """
    result = list(values)
    for base in range(0, SIZE, 2 * span):
        for offset in range(span):
            top = base + offset
            bottom = top + span
            a_re, a_im = values[top]
            b_re, b_im = values[bottom]
            if rotate_bit and bottom & rotate_bit:
                if inverse:
                    b_re, b_im = -b_im, b_re
                else:
                    b_re, b_im = b_im, -b_re
            total = (a_re + b_re, a_im + b_im)
            difference = (a_re - b_re, a_im - b_im)
            if halve:
                total = ((total[0] + 1) >> 1, (total[1] + 1) >> 1)
                difference = ((difference[0] + 1) >> 1, (difference[1] + 1) >> 1)
            result[top] = _saturate_pair(total, width, name, stats)
            result[bottom] = _saturate_pair(difference, width, name, stats)
    return result


def _twiddle_stage(values, table, out_width, name, stats):
    result = []
    for position, value in enumerate(values):
        factor = table[position % len(table)]
        real = value[0] * factor[0] - value[1] * factor[1]
        imag = value[0] * factor[1] + value[1] * factor[0]
        half = 1 << (TWIDDLE_SHIFT - 1)
        rounded = ((real + half) >> TWIDDLE_SHIFT, (imag + half) >> TWIDDLE_SHIFT)
        result.append(_saturate_pair(rounded, out_width, name, stats))
    return result


def _check_input(values, width):
    if len(values) != SIZE:
        raise ValueError("a frame holds 64 samples")
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for real, imag in values:
        if not (low <= real <= high and low <= imag <= high):
            raise ValueError("input outside %d bits" % width)
    return [(int(real), int(imag)) for real, imag in values]


FORWARD_TW64 = twiddle64_table(False)
FORWARD_TW16 = twiddle16_table(False)
INVERSE_TW64 = twiddle64_table(True)
INVERSE_TW16 = twiddle16_table(True)


def fft64(x, stats=None):
    """Bins of ttd_fft64, indexed by natural bin number k."""
    v = _check_input(x, 16)
    v = _butterfly_stage(v, 32, 0, False, False, 17, "stage1", stats)
    v = _butterfly_stage(v, 16, 32, False, False, 18, "stage2", stats)
    v = _twiddle_stage(v, FORWARD_TW64, 18, "twiddle64", stats)
    v = _butterfly_stage(v, 8, 0, False, True, 18, "stage3", stats)
    v = _butterfly_stage(v, 4, 8, False, True, 18, "stage4", stats)
    v = _twiddle_stage(v, FORWARD_TW16, 18, "twiddle16", stats)
    v = _butterfly_stage(v, 2, 0, False, True, 18, "stage5", stats)
    v = _butterfly_stage(v, 1, 2, False, True, 18, "stage6", stats)
    bins = [None] * SIZE
    for position, value in enumerate(v):
        bins[bit_reverse(position)] = value
    return bins


def ifft64(s, stats=None):
    """Outputs of ttd_ifft64, indexed by time n, from bins indexed by k."""
    bins = _check_input(s, 20)
    v = [bins[bit_reverse(p)] for p in range(SIZE)]
    v = _butterfly_stage(v, 1, 0, True, False, 21, "stage1", stats)
    v = _butterfly_stage(v, 2, 1, True, False, 21, "stage2", stats)
    v = _twiddle_stage(v, INVERSE_TW16, 21, "twiddle16", stats)
    v = _butterfly_stage(v, 4, 0, True, True, 20, "stage3", stats)
    v = _butterfly_stage(v, 8, 4, True, True, 19, "stage4", stats)
    v = _twiddle_stage(v, INVERSE_TW64, 19, "twiddle64", stats)
    v = _butterfly_stage(v, 16, 0, True, True, 18, "stage5", stats)
    v = _butterfly_stage(v, 32, 16, True, True, 16, "stage6", stats)
    return v
