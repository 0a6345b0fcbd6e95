#!/usr/bin/env python3
"""Load beats and expected FACTOR results and UPDATE streams for the pivot-unit test."""

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from marg_model import fp32  # noqa: E402
from marg_model import job as model_job  # noqa: E402

REGION_DROP = 2
REGION_DGRAD = 3
REGION_CROW = 4
DROPPED = 15
KEPT = 96


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def pack(lanes):
    word = 0
    for lane, value in enumerate(lanes):
        word |= (value & 0xFFFFFFFF) << (32 * lane)
    return word


def unpack(word):
    return [(word >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)]


def drop_positions():
    return [(i, k) for k in range(4) for i in range(4 * k, DROPPED)]


def random_job(rng, m):
    """Positive-definite dropped block, random couplings; unused slots hold junk."""
    factors = [[rng.uniform(-1.0, 1.0) for _ in range(m)] for _ in range(m)]
    block = [[0.0] * m for _ in range(m)]
    for i in range(m):
        for t in range(m):
            block[i][t] = sum(factors[i][s] * factors[t][s] for s in range(m))
        block[i][i] += 0.5 * m
    dropped = [[rng.getrandbits(32) for _ in range(16)] for _ in range(DROPPED)]
    for i in range(m):
        for t in range(i + 1):
            dropped[i][t] = bits(block[i][t])
    gradient = [rng.getrandbits(32) for _ in range(16)]
    for i in range(m):
        gradient[i] = bits(rng.uniform(-4.0, 4.0))
    coupling = [[bits(rng.uniform(-2.0, 2.0) * 2.0 ** rng.randint(-6, 6)) for _ in range(KEPT)] for _ in range(m)]
    for j in range(m):
        coupling[j][rng.randrange(KEPT)] = rng.choice([0x00000000, 0x80000000, 0x00000123])
    return dropped, gradient, coupling


def factor(m, dropped, gradient, coupling):
    """The contract's FACTOR, in place. Returns r_j or None per step."""
    recips = [None] * m
    for j in range(m):
        d = dropped[j][j]
        if not fp32.pivot_valid(d):
            continue
        x0 = fp32.recip_seed(d)
        error = fp32.fma(d ^ 0x80000000, x0, 0x3F800000)
        r = fp32.fma(x0, error, x0)
        recips[j] = r
        nr = r ^ 0x80000000
        w = {i: fp32.fma(nr, dropped[i][j], 0x80000000) for i in range(j + 1, m)}
        for i in range(j + 1, m):
            for t in range(j + 1, i + 1):
                dropped[i][t] = fp32.fma(dropped[i][j], w[t], dropped[i][t])
        for i in range(j + 1, m):
            for k in range(KEPT):
                coupling[i][k] = fp32.fma(coupling[j][k], w[i], coupling[i][k])
            gradient[i] = fp32.fma(gradient[j], w[i], gradient[i])
    return recips


def streams(recips, gradient, coupling):
    valid = [j for j, r in enumerate(recips) if r is not None]
    vec = []
    scal = []
    for j in valid:
        nr = recips[j] ^ 0x80000000
        row = coupling[j]
        for q in range(24):
            vec.append((pack([fp32.fma(nr, row[4 * q + lane], 0x80000000) for lane in range(4)]), 0))
        vec.append((pack([fp32.fma(nr, gradient[j], 0x80000000), 0, 0, 0]), 1 if j == valid[-1] else 0))
        beats = [pack(row[4 * q:4 * q + 4]) for q in range(24)]
        for k in range(24):
            scal += beats[k:]
        scal += beats
    return vec, scal


def emit_job(out, m, dropped, gradient, coupling, ready_mode, corrupt=False, reset_factor=0):
    out.write(f"job {m} {ready_mode} {reset_factor}\n")

    # Load beats as the parser hands them over
    for index, (i, k) in enumerate(drop_positions()):
        out.write(f"L {REGION_DROP} {index} {pack(dropped[i][4 * k:4 * k + 4]):032x}\n")
    for q in range(4):
        out.write(f"L {REGION_DGRAD} {q} {pack(gradient[4 * q:4 * q + 4]):032x}\n")
    for j in range(m):
        for q in range(24):
            out.write(f"L {REGION_CROW} {24 * j + q} {pack(coupling[j][4 * q:4 * q + 4]):032x}\n")

    # Independent check of the factor loop against the reference model
    model_dropped = [[dropped[i][t] if t <= i else 0 for t in range(DROPPED)] for i in range(DROPPED)]
    model_gradient = list(gradient)
    model_coupling = [list(row) for row in coupling]
    model_recips = model_job.factor(m, model_dropped, model_gradient, model_coupling)

    dropped = [list(row) for row in dropped]
    gradient = list(gradient)
    coupling = [list(row) for row in coupling]
    recips = factor(m, dropped, gradient, coupling)
    if recips != model_recips or coupling != model_coupling:
        raise SystemExit("gen_pivot_jobs: own factor loop disagrees with the reference model")

    steps = sum(1 << j for j, r in enumerate(recips) if r is not None)
    invalid = [j for j, r in enumerate(recips) if r is None]
    vec, scal = streams(recips, gradient, coupling)

    # a wrong expectation, for the test's own check
    if corrupt:
        steps ^= 1 << (m - 1)
        scal[len(scal) // 2] ^= 1
    out.write(f"F {steps} {1 if invalid else 0} {invalid[0] if invalid else 0}\n")
    for word, last in vec:
        out.write(f"V {last} {word:032x}\n")
    for word in scal:
        out.write(f"S {word:032x}\n")
    out.write("E\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true", help="spoil the first job's expected results")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    with open(args.output, "w") as out:
        # small job, always-ready consumer
        emit_job(out, 3, *random_job(rng, 3), 0, args.corrupt)

        # small job under back-pressure, after a reset in the middle of a
        # first FACTOR run on it
        emit_job(out, 4, *random_job(rng, 4), 1, reset_factor=1)

        # invalid pivots: negative at step 0, infinite at step 4, an
        # infinite coupling on the skipped row
        dropped, gradient, coupling = random_job(rng, 7)
        dropped[0][0] |= 0x80000000
        dropped[4][4] = fp32.POS_INF
        coupling[0][5] = fp32.POS_INF
        emit_job(out, 7, dropped, gradient, coupling, 2)

        # the last pivot invalid (NaN), after a valid step
        dropped, gradient, coupling = random_job(rng, 5)
        dropped[4][4] = 0x7FC01234
        emit_job(out, 5, dropped, gradient, coupling, 0)

        # single step
        emit_job(out, 1, *random_job(rng, 1), 0)

        # every pivot invalid: no stream at all
        dropped, gradient, coupling = random_job(rng, 2)
        dropped[0][0] = 0
        dropped[1][1] = 0x7F000000
        emit_job(out, 2, dropped, gradient, coupling, 0)

        # full size
        emit_job(out, 15, *random_job(rng, 15), 2)

        # A smaller job right after the full-size one, so that the
        # multipliers of rows 10 to 14 are still held. Its unused gradient
        # slots hold plain numbers, which FACTOR must write back unchanged.
        dropped, gradient, coupling = random_job(rng, 10)
        for i in range(10, 16):
            gradient[i] = bits(rng.uniform(-4.0, 4.0))
        emit_job(out, 10, dropped, gradient, coupling, 0)


if __name__ == "__main__":
    main()
