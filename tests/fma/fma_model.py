"""Exact FP32 fused multiply-add and reciprocal seed of the MARG datapath."""

QUIET_NAN = 0x7FC00000


def unpack(word):
    return (word >> 31) & 1, (word >> 23) & 0xFF, word & 0x7FFFFF


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def fma32_detail(a, b, c):
    """Return (result, kind) where kind names the rounding case for coverage."""
    a_sign, a_exp, a_frac = unpack(a)
    b_sign, b_exp, b_frac = unpack(b)
    c_sign, c_exp, c_frac = unpack(c)
    a_nan = a_exp == 255 and a_frac != 0
    b_nan = b_exp == 255 and b_frac != 0
    c_nan = c_exp == 255 and c_frac != 0
    a_inf = a_exp == 255 and a_frac == 0
    b_inf = b_exp == 255 and b_frac == 0
    c_inf = c_exp == 255 and c_frac == 0
    product_sign = a_sign ^ b_sign
    product_zero = a_exp == 0 or b_exp == 0
    product_inf = a_inf or b_inf

    # Special operands
    if a_nan or b_nan or c_nan:
        return QUIET_NAN, "nan"
    if product_inf and product_zero:
        return QUIET_NAN, "nan"
    if product_inf:
        if c_inf and c_sign != product_sign:
            return QUIET_NAN, "nan"
        return pack(product_sign, 255, 0), "inf"
    if c_inf:
        return pack(c_sign, 255, 0), "inf"

    # Exact sum as an integer times a power of two
    terms = []
    if not product_zero:
        significand = ((1 << 23) | a_frac) * ((1 << 23) | b_frac)
        terms.append((-significand if product_sign else significand, a_exp + b_exp - 300))
    if c_exp != 0:
        significand = (1 << 23) | c_frac
        terms.append((-significand if c_sign else significand, c_exp - 150))
    if not terms:
        return pack(product_sign & c_sign, 0, 0), "zero"
    base = min(exponent for _, exponent in terms)
    total = sum(value << (exponent - base) for value, exponent in terms)
    if total == 0:
        return 0, "zero"
    return round_to_word(total, base)


def round_to_word(total, base):
    """Encode the nonzero value total * 2^base, rounded once."""
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # Round to 24 bits, ties to even, exponent unbounded
    kind = "exact"
    length = magnitude.bit_length()
    if length > 24:
        drop = length - 24
        kept = magnitude >> drop
        rest = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if rest == half:
            kind = "tie"
        elif rest != 0:
            kind = "inexact"
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            drop += 1
        exponent = base + drop
    else:
        kept = magnitude << (24 - length)
        exponent = base - (24 - length)

    # Range of the encoding after rounding
    biased = exponent + 150
    if biased >= 255:
        return pack(sign, 255, 0), "overflow"
    if biased <= 0:
        return pack(sign, 0, 0), "underflow"
    return pack(sign, biased, kept & 0x7FFFFF), kind


def fma32(a, b, c):
    return fma32_detail(a, b, c)[0]


def seed_anchor(index):
    return (2**15 * (64 - index) + (64 + index)) // (2 * (64 + index))


def recip_seed(d):
    exponent = (d >> 23) & 0xFF
    fraction = d & 0x7FFFFF
    if fraction == 0:
        return ((254 - exponent) & 0xFF) << 23
    index = fraction >> 17
    step = (fraction >> 9) & 0xFF
    slope = seed_anchor(index) - seed_anchor(index + 1)
    seed = min(seed_anchor(index) - (slope * step) // 256, 16383)
    return (((253 - exponent) & 0xFF) << 23) | (seed << 9)


def newton_reciprocal(d):
    x0 = recip_seed(d)
    error = fma32(d ^ 0x80000000, x0, 0x3F800000)
    return fma32(x0, error, x0)
