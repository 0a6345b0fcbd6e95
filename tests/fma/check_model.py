#!/usr/bin/env python3
"""Checks on the FMA model and the reciprocal seed formula that need no RTL."""

import math
import random
import sys
from fractions import Fraction

from fma_model import QUIET_NAN, fma32, newton_reciprocal, recip_seed

ONE = 0x3F800000


def value_of(word):
    exponent = (word >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | (word & 0x7FFFFF), 1 << 23) * Fraction(2) ** (exponent - 127)
    return -magnitude if word >> 31 else magnitude


# A second, plain reading of the rounding rules with fractions
def fraction_fma(a, b, c):
    def kind(word):
        exponent = (word >> 23) & 0xFF
        if exponent == 255:
            return "nan" if word & 0x7FFFFF else "inf"
        return "zero" if exponent == 0 else "normal"

    kinds = [kind(word) for word in (a, b, c)]
    signs = [word >> 31 for word in (a, b, c)]
    product_sign = signs[0] ^ signs[1]
    if "nan" in kinds:
        return QUIET_NAN
    if "inf" in kinds[:2]:
        if "zero" in kinds[:2]:
            return QUIET_NAN
        if kinds[2] == "inf" and signs[2] != product_sign:
            return QUIET_NAN
        return (product_sign << 31) | 0x7F800000
    if kinds[2] == "inf":
        return c & 0xFF800000
    exact = value_of(a) * value_of(b) + value_of(c)
    if exact == 0:
        both_zero = "zero" in kinds[:2] and kinds[2] == "zero"
        return (product_sign & signs[2]) << 31 if both_zero else 0
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = math.floor(math.log2(magnitude))
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = whole * Fraction(2) ** (exponent - 23)
    if rounded >= Fraction(2) ** 128:
        return (sign << 31) | 0x7F800000
    if rounded < Fraction(2) ** -126:
        return sign << 31
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    return (sign << 31) | ((exponent + 127) << 23) | (whole & 0x7FFFFF)


def check_model_against_fractions(rng, count):
    specials = [0, 0x80000000, 1, 0x7F800000, 0xFF800000, 0x7FC00001, 0x7F7FFFFF, 0x00800000]
    failures = 0
    for _ in range(count):
        operands = []
        for _ in range(3):
            choice = rng.randrange(8)
            if choice == 0:
                operands.append(rng.choice(specials))
            elif choice < 4:
                operands.append(rng.getrandbits(32))
            else:
                operands.append((rng.getrandbits(1) << 31) | (rng.randint(90, 165) << 23) | rng.getrandbits(23))
        if rng.randrange(4) == 0:
            operands[2] = fma32(operands[0], operands[1], 0) ^ 0x80000000 ^ rng.randint(0, 2)
        if fma32(*operands) != fraction_fma(*operands):
            failures += 1
            if failures <= 5:
                print("model differs: " + " ".join(f"{word:08x}" for word in operands))
    print(f"model against fractions: {count} vectors, {failures} differ")
    return failures == 0


def check_seed_error():
    worst = Fraction(0)
    for fraction_top in range(1 << 14):
        for low in (0, 511):
            fraction = (fraction_top << 9) | low
            d = (127 << 23) | fraction
            error = abs(value_of(recip_seed(d)) * value_of(d) - 1)
            worst = max(worst, error)
    bits = -math.log2(worst)
    print(f"seed relative error: worst 2^-{bits:.2f} over 16384 (index, step) pairs, limit 2^-12")
    return worst < Fraction(1, 1 << 12)


def check_newton(rng, count):
    worst = Fraction(0)
    pivots = [(exponent << 23) for exponent in range(1, 253)]
    pivots += [(rng.randint(1, 252) << 23) | rng.getrandbits(23) for _ in range(count)]
    for d in pivots:
        r = newton_reciprocal(d)
        ulp = Fraction(2) ** (((r >> 23) & 0xFF) - 150)
        worst = max(worst, abs(value_of(r) - 1 / value_of(d)) / ulp)
    print(f"Newton step: {len(pivots)} pivots, worst error {float(worst):.3f} ulp, limit 1 ulp")
    return worst <= 1


def main():
    rng = random.Random(3000)
    results = [
        check_model_against_fractions(rng, 20000),
        check_seed_error(),
        check_newton(rng, 20000),
    ]
    if not all(results):
        print("FAIL model checks")
        sys.exit(1)
    print("PASS model checks")


if __name__ == "__main__":
    main()
