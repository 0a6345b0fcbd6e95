"""Binary32 arithmetic of the MARG datapath, bit exact."""

import struct

SIGN = 0x80000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
QUIET_NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def is_nan(bits):
    return exponent_field(bits) == 0xFF and bits & 0x7FFFFF != 0


def is_inf(bits):
    return bits & 0x7FFFFFFF == POS_INF


def is_finite(bits):
    return exponent_field(bits) != 0xFF


def negate(bits):
    return bits ^ SIGN


def decode(bits):
    """Return (sign, significand, scale) with value = significand * 2**scale.

    Exponent field 0 reads as zero, so the significand is 0 for zeros and
    subnormals alike.
    """
    sign = bits >> 31
    exponent = exponent_field(bits)
    if exponent == 0:
        return sign, 0, 0
    return sign, (1 << 23) | (bits & 0x7FFFFF), exponent - 150


class FmaResult:
    """Result word and what the rounding did, for the generators' checks."""

    __slots__ = ("bits", "flushed", "overflowed", "invalid")

    def __init__(self, bits, flushed=False, overflowed=False, invalid=False):
        self.bits = bits
        self.flushed = flushed
        self.overflowed = overflowed
        self.invalid = invalid


def round_exact(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale (magnitude > 0) to a binary32 word."""
    length = magnitude.bit_length()
    shift = length - 24
    if shift > 0:
        kept = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                shift += 1
    else:
        kept = magnitude << -shift
    exponent = scale + shift + 150

    # Range after rounding
    if exponent >= 255:
        return FmaResult((sign << 31) | POS_INF, overflowed=True)
    if exponent <= 0:
        return FmaResult(sign << 31, flushed=True)
    return FmaResult((sign << 31) | (exponent << 23) | (kept & 0x7FFFFF))


def fma_detail(a, b, c):
    a_sign, a_sig, a_scale = decode(a)
    b_sign, b_sig, b_scale = decode(b)
    c_sign, c_sig, c_scale = decode(c)
    product_sign = a_sign ^ b_sign

    # NaN and infinity
    if is_nan(a) or is_nan(b) or is_nan(c):
        return FmaResult(QUIET_NAN, invalid=True)
    if is_inf(a) or is_inf(b):
        if a_sig == 0 or b_sig == 0:
            return FmaResult(QUIET_NAN, invalid=True)
        if is_inf(c) and c_sign != product_sign:
            return FmaResult(QUIET_NAN, invalid=True)
        return FmaResult((product_sign << 31) | POS_INF)
    if is_inf(c):
        return FmaResult(c)

    # Exact sum
    product = a_sig * b_sig
    product_scale = a_scale + b_scale
    if product == 0 and c_sig == 0:
        return FmaResult((product_sign & c_sign) << 31)
    if product == 0:
        return FmaResult(c)
    if c_sig == 0:
        return round_exact(product_sign, product, product_scale)
    scale = min(product_scale, c_scale)
    total = (-product if product_sign else product) << (product_scale - scale)
    total += (-c_sig if c_sign else c_sig) << (c_scale - scale)
    if total == 0:
        return FmaResult(0)
    return round_exact(1 if total < 0 else 0, abs(total), scale)


def fma(a, b, c):
    return fma_detail(a, b, c).bits


def multiply(a, b):
    return fma(a, b, NEG_ZERO)


# Reciprocal seed table
def seed_anchor(index):
    return (2**15 * (64 - index) + (64 + index)) // (2 * (64 + index))


SEED_ANCHORS = [seed_anchor(index) for index in range(65)]


def pivot_valid(d):
    return d >> 31 == 0 and 1 <= exponent_field(d) <= 252


def recip_seed(d):
    exponent = exponent_field(d)
    fraction = d & 0x7FFFFF
    if fraction == 0:
        return ((254 - exponent) & 0xFF) << 23
    index = fraction >> 17
    step = (fraction >> 9) & 0xFF
    slope = SEED_ANCHORS[index] - SEED_ANCHORS[index + 1]
    seed = min(SEED_ANCHORS[index] - (slope * step) // 256, 16383)
    return (((253 - exponent) & 0xFF) << 23) | (seed << 9)


def reciprocal(d):
    """One Newton step from the table seed, as the pivot unit runs it."""
    x0 = recip_seed(d)
    error = fma(negate(d), x0, ONE)
    return fma(x0, error, x0)

