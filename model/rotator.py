"""Calibration and rotator arithmetic model"""

import math

CAL_SHIFT = 14
CAL_WIDTH = 18
VECTOR_WIDTH = 22
PHASE_TURN = 16384
ITERATIONS = 16
GAIN = 19898
GAIN_SHIFT = 17
OUT_WIDTH = 18
MAX_DELAY = 4096

# Iteration angles in units of 2^-20 turn
ANGLES = [math.floor((1 << 20) * math.atan(2.0 ** -i) / (2.0 * math.pi) + 0.5) for i in range(ITERATIONS)]


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def split_coefficient(word):
    """I and Q of a coefficient word (I in bits 31 to 16, Q in bits 15 to 0)."""
    return wrap(word >> 16, 16), wrap(word, 16)


def calibrate(x, coef):
    """Bin x = (re, im) times the coefficient, as a pair or as the 32-bit table word."""
    if isinstance(coef, int):
        coef = split_coefficient(coef)
    x_re, x_im = x
    c_re, c_im = coef
    half = 1 << (CAL_SHIFT - 1)
    real = (x_re * c_re - x_im * c_im + half) >> CAL_SHIFT
    imag = (x_re * c_im + x_im * c_re + half) >> CAL_SHIFT
    return saturate(real, CAL_WIDTH), saturate(imag, CAL_WIDTH)


def signed_bin(k):
    """Signed bin for k in natural order (0 to 63), or k itself when already signed."""
    return k - 64 if k >= 32 else k


def phase(k, d):
    """Rotation phase (-k d) mod 16384 in units of 1/16384 turn."""
    return (-signed_bin(k) * d) % PHASE_TURN


def rotate(c, k, d):
    """Calibrated bin c = (re, im) times exp(-j 2 pi k d / 16384), k natural or signed, d in 1/256 sample."""
    if not 0 <= d <= (1 << 13) - 1:
        raise ValueError("delay outside 13 bits")
    p = phase(k, d)

    # Quarter turn, with two guard bits
    a, b = c
    x, y = [(a, b), (-b, a), (-a, -b), (b, -a)][p >> 12]
    x = wrap(4 * x, VECTOR_WIDTH)
    y = wrap(4 * y, VECTOR_WIDTH)

    # CORDIC iterations with floor shifts
    z = 64 * (p & 4095)
    for i in range(ITERATIONS):
        s = 1 if z >= 0 else -1
        x, y = wrap(x - s * (y >> i), VECTOR_WIDTH), wrap(y + s * (x >> i), VECTOR_WIDTH)
        z -= s * ANGLES[i]

    # Remove the CORDIC gain
    half = 1 << (GAIN_SHIFT - 1)
    return (saturate((x * GAIN + half) >> GAIN_SHIFT, OUT_WIDTH),
            saturate((y * GAIN + half) >> GAIN_SHIFT, OUT_WIDTH))
