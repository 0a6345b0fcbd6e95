import random
import struct
from fractions import Fraction

import numpy as np
import pytest

from marg_model import fp32
from marg_model.fp32 import fma, multiply, recip_seed, reciprocal, pivot_valid

ONE = 0x3F800000
TWO = 0x40000000
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NAN = 0x7FC00000


def power(exponent, sign=0):
    return (sign << 31) | ((exponent + 127) << 23)


def value_of(bits):
    sign, significand, scale = fp32.decode(bits)
    value = Fraction(significand) * Fraction(2) ** scale
    return -value if sign else value


def round_fraction(value):
    """Round an exact nonzero finite value the slow way, for cross-checks."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2 ** (exponent + 1):
        exponent += 1
    while magnitude < 2 ** exponent:
        exponent -= 1
    quantum = Fraction(2) ** (exponent - 23)
    units = magnitude / quantum
    whole = units.numerator // units.denominator
    rest = units - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = whole * quantum
    if rounded >= 2 ** 128:
        return (sign << 31) | POS_INF
    if rounded < Fraction(2) ** -126:
        return sign << 31
    exponent = 0
    while rounded >= 2 ** (exponent + 1):
        exponent += 1
    while rounded < 2 ** exponent:
        exponent -= 1
    fraction = rounded / Fraction(2) ** exponent - 1
    mantissa = fraction * 2 ** 23
    assert mantissa.denominator == 1
    return (sign << 31) | ((exponent + 127) << 23) | int(mantissa)


# Rounding ties
@pytest.mark.parametrize("a, b, c, expected", [
    (ONE, ONE, power(-24), ONE),
    (0x3F800001, ONE, power(-24), 0x3F800002),
    (ONE | 1 << 31, ONE, power(-24, 1), ONE | 1 << 31),
    (0x3F800800, 0x3F800800, 0x80000000, 0x3F801000),
    (ONE, ONE, 0x33800001, 0x3F800001),
    (0x3F800001, 0x3F800001, 0x80000000, 0x3F800002),
])
def test_ties_to_even(a, b, c, expected):
    assert fma(a, b, c) == expected


# Exact zeros and their sign
@pytest.mark.parametrize("a, b, c, expected", [
    (ONE, ONE, ONE | 1 << 31, 0x00000000),
    (ONE | 1 << 31, ONE, ONE, 0x00000000),
    (0x3FC00000, TWO, 0xC0400000, 0x00000000),
    (0xBFC00000, TWO, 0x40400000, 0x00000000),
    (0x00000000, ONE, 0x80000000, 0x00000000),
    (0x80000000, ONE, 0x80000000, 0x80000000),
    (0x00000000, 0xBF800000, 0x80000000, 0x80000000),
    (0x00000000, ONE, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x00000000, 0x00000000),
])
def test_zero_sign(a, b, c, expected):
    assert fma(a, b, c) == expected


def test_product_keeps_sign():
    assert multiply(0x00000000, 0x40A00000) == 0x00000000
    assert multiply(0xC0400000, 0x00000000) == 0x80000000
    assert multiply(0xC0400000, 0x40000000) == 0xC0C00000


# Overflow boundary
@pytest.mark.parametrize("a, b, c, expected", [
    (MAX, ONE, 0x00000000, MAX),
    (MAX, ONE, 0x72FFFFFF, MAX),
    (MAX, ONE, power(103), POS_INF),
    (MAX | 1 << 31, ONE, power(103, 1), NEG_INF),
    (power(64), power(64), 0x00000000, POS_INF),
    (power(64), power(64), MAX | 1 << 31, power(104)),
    (power(127), TWO, 0x80000000, POS_INF),
    (power(127), 0x3FFFFFFF, 0x80000000, 0x7F7FFFFF),
])
def test_overflow_boundary(a, b, c, expected):
    assert fma(a, b, c) == expected


# Flush below 2^-126
@pytest.mark.parametrize("a, b, c, expected", [
    (MIN_NORMAL, ONE, 0x00000000, MIN_NORMAL),
    (power(-63), power(-63), 0x80000000, MIN_NORMAL),
    (power(-64), power(-63), 0x00000000, 0x00000000),
    (power(-64, 1), power(-63), 0x00000000, 0x80000000),
    (power(-64, 1), power(-63), 0x80000000, 0x80000000),
    (power(-76), power(-75, 1), MIN_NORMAL, MIN_NORMAL),
    (0x1A000001, power(-75, 1), MIN_NORMAL, 0x00000000),
    (0x80800001, ONE, 0x01000000, 0x00000000),
    (MIN_NORMAL, 0x3F7FFFFF, 0x00000000, 0x00000000),
    (MIN_NORMAL | 1 << 31, 0x3F7FFFFF, 0x80000000, 0x80000000),
])
def test_flush_after_rounding(a, b, c, expected):
    assert fma(a, b, c) == expected


# NaN and infinity
@pytest.mark.parametrize("a, b, c, expected", [
    (POS_INF, 0x00000000, ONE, NAN),
    (0x80000000, NEG_INF, ONE, NAN),
    (POS_INF, 0x00000001, ONE, NAN),
    (POS_INF, ONE, NEG_INF, NAN),
    (NEG_INF, ONE, POS_INF, NAN),
    (POS_INF, ONE, POS_INF, POS_INF),
    (NEG_INF, 0xBF800000, 0x40A00000, POS_INF),
    (ONE, ONE, NEG_INF, NEG_INF),
    (MAX, MAX, NEG_INF, NEG_INF),
    (0xFFC12345, ONE, ONE, NAN),
    (ONE, 0x7F800001, ONE, NAN),
    (ONE, ONE, 0xFFFFFFFF, NAN),
    (POS_INF, ONE, 0x7FC00001, NAN),
])
def test_specials(a, b, c, expected):
    assert fma(a, b, c) == expected


# Subnormal inputs read as zero
@pytest.mark.parametrize("a, b, c, expected", [
    (0x007FFFFF, TWO, 0x00000000, 0x00000000),
    (0x807FFFFF, ONE, 0x00000000, 0x00000000),
    (0x807FFFFF, ONE, 0x80000000, 0x80000000),
    (0x807FFFFF, ONE, 0x80000001, 0x80000000),
    (ONE, ONE, 0x00400000, ONE),
    (0x40A00000, 0x00000001, 0x00000000, 0x00000000),
    (ONE, ONE, 0x807FFFFF, ONE),
])
def test_subnormal_inputs(a, b, c, expected):
    assert fma(a, b, c) == expected


# Random cross-checks
def random_normal(rng, low, high):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def test_random_against_fractions():
    rng = random.Random(11)
    for count in range(20000):
        spread = (1, 254) if count % 4 == 0 else (100, 154)
        a = random_normal(rng, *spread)
        b = random_normal(rng, *spread)
        c = random_normal(rng, *spread)
        if count % 3 == 0:
            # Addend close to minus the product, for deep cancellation
            near = round_fraction(-value_of(a) * value_of(b))
            if 0 < (near >> 23) & 0xFF < 255:
                c = near ^ rng.getrandbits(2)
        exact = value_of(a) * value_of(b) + value_of(c)
        expected = round_fraction(exact) if exact else 0
        assert fma(a, b, c) == expected, "%08x %08x %08x" % (a, b, c)


def test_products_and_sums_against_numpy():
    rng = random.Random(12)
    a = np.array([random_normal(rng, 64, 190) for _ in range(20000)], dtype=np.uint32)
    b = np.array([random_normal(rng, 64, 190) for _ in range(20000)], dtype=np.uint32)
    products = (a.view(np.float32) * b.view(np.float32)).view(np.uint32)
    sums = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
    for x, y, p, s in zip(a.tolist(), b.tolist(), products.tolist(), sums.tolist()):
        assert multiply(x, y) == p
        if s & 0x7FFFFFFF:
            assert fma(x, ONE, y) == s


# Reciprocal seed and Newton step
def test_seed_table_ends():
    assert fp32.SEED_ANCHORS[0] == 16384
    assert fp32.SEED_ANCHORS[64] == 0
    assert len(fp32.SEED_ANCHORS) == 65


# Hand values: A(1) = 15880, A(15) = 10162, A(16) = 9830, A(17) = 9507,
# A(2) = 15391, A(32) = 5461, A(63) = 129, A(64) = 0
@pytest.mark.parametrize("d, expected", [
    (0x3F800000, 0x3F800000),
    (0x40000000, 0x3F000000),
    (0x3FC00000, (126 << 23) | (5461 << 9)),
    (0x3F820000, (126 << 23) | (15880 << 9)),
    (0x3F9FFE00, (126 << 23) | ((10162 - 330) << 9)),
    (0x3F820200, (126 << 23) | (15879 << 9)),
    (0x3FFFFE00, (126 << 23) | (1 << 9)),
    (0x00800001, (252 << 23) | (16383 << 9)),
    (0x7E7FFFFF, (1 << 23) | (1 << 9)),
])
def test_seed_values(d, expected):
    assert recip_seed(d) == expected


def test_seed_formula_by_hand():
    # idx = 16, t = 128: B(16) = 323, so s = 9830 - floor(323 * 128 / 256)
    d = (127 << 23) | (16 << 17) | (128 << 9)
    assert fp32.SEED_ANCHORS[16] == 9830 and fp32.SEED_ANCHORS[17] == 9507
    assert recip_seed(d) == (126 << 23) | (9669 << 9)


def test_seed_accuracy_over_table():
    worst = Fraction(0)
    for idx in range(64):
        for t in range(256):
            for low in (0, 511):
                d = (127 << 23) | (idx << 17) | (t << 9) | low
                worst = max(worst, abs(value_of(recip_seed(d)) * value_of(d) - 1))
    assert 2 ** -13 < float(worst) < 2 ** -12.68


def test_reciprocal_within_one_ulp():
    rng = random.Random(13)
    for _ in range(20000):
        d = (rng.randint(1, 252) << 23) | rng.getrandbits(23)
        r = reciprocal(d)
        assert fp32.is_finite(r) and r >> 31 == 0
        exact = 1 / value_of(d)
        below = round_fraction(exact)
        distance = abs(value_of(r) - exact)
        ulp = Fraction(2) ** (((below >> 23) & 0xFF) - 150)
        assert distance <= ulp, "d = %08x r = %08x" % (d, r)


def test_reciprocal_exact_powers():
    for exponent in range(1, 253):
        assert reciprocal(exponent << 23) == (254 - exponent) << 23


def test_reciprocal_of_three():
    assert reciprocal(0x40400000) == 0x3EAAAAAB


@pytest.mark.parametrize("d, valid", [
    (0x3F800000, True),
    (0x00800000, True),
    (0x7E7FFFFF, True),
    (0x7E800000, False),
    (0x7F000000, False),
    (0x7F800000, False),
    (0x7FC00000, False),
    (0x00000000, False),
    (0x80000000, False),
    (0x00400000, False),
    (0xBF800000, False),
])
def test_pivot_valid(d, valid):
    assert pivot_valid(d) == valid


def test_float_helpers():
    assert fp32.to_bits(1.5) == 0x3FC00000
    assert fp32.to_float(0xC0000000) == -2.0
    assert struct.pack("<I", fp32.to_bits(-0.0)) == b"\x00\x00\x00\x80"
