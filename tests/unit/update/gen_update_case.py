#!/usr/bin/env python3
"""Stimulus and expected prior for the update-array unit test."""

import argparse
import importlib.util
import os
import random

KEPT = 96
BLOCKS = 24
TRI_WORDS = 1200
GR_WORDS = 48


def load_fma(path):
    spec = importlib.util.spec_from_file_location("fma_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.fma32


def random_value(rng):
    # finite values between 2^-15 and 2^16, so that sums stay normal
    sign = rng.getrandbits(1)
    exponent = rng.randint(112, 142)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def word_hex(values):
    return "".join(f"{value:08x}" for value in reversed(values))


def triangle_order():
    for block in range(BLOCKS):
        for row in range(4 * block, KEPT):
            yield row, block


def make_job(rng, fma, passes):
    initial_triangle = [[random_value(rng) for _ in range(4)] for _ in range(TRI_WORDS)]
    initial_gradient = [random_value(rng) for _ in range(KEPT)]
    triangle = [list(values) for values in initial_triangle]
    gradient = list(initial_gradient)
    vec_words = []
    scal_words = []

    for step in range(passes):
        coupling = [random_value(rng) for _ in range(KEPT)]
        vector = [random_value(rng) for _ in range(KEPT)]
        g = random_value(rng)

        # operand streams
        for block in range(BLOCKS):
            vec_words.append((0, vector[4 * block:4 * block + 4]))
        vec_words.append((1 if step == passes - 1 else 0, [g, 0, 0, 0]))
        for block in range(BLOCKS):
            for quad in range(block, BLOCKS):
                scal_words.append(coupling[4 * quad:4 * quad + 4])
        for quad in range(BLOCKS):
            scal_words.append(coupling[4 * quad:4 * quad + 4])

        # rank-1 pass, padding lanes included
        for word, (row, block) in enumerate(triangle_order()):
            for lane in range(4):
                triangle[word][lane] = fma(coupling[row], vector[4 * block + lane], triangle[word][lane])
        for index in range(KEPT):
            gradient[index] = fma(coupling[index], g, gradient[index])

    return initial_triangle, initial_gradient, triangle, gradient, vec_words, scal_words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", default="3,2", help="passes of each job")
    parser.add_argument("--fma-model", required=True, help="Python module with fma32(a, b, c)")
    args = parser.parse_args()

    fma = load_fma(args.fma_model)
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    jobs = [int(count) for count in args.passes.split(",")]

    with open(os.path.join(args.out, "jobs.txt"), "w") as handle:
        handle.write(f"{len(jobs)}\n")
        for passes in jobs:
            handle.write(f"{passes}\n")

    for job, passes in enumerate(jobs):
        initial_triangle, initial_gradient, triangle, gradient, vec_words, scal_words = make_job(rng, fma, passes)
        prefix = os.path.join(args.out, f"job{job}")
        with open(prefix + "_tri.hex", "w") as handle:
            for values in initial_triangle:
                handle.write(word_hex(values) + "\n")
        with open(prefix + "_grad.hex", "w") as handle:
            for beat in range(GR_WORDS // 2):
                handle.write(word_hex(initial_gradient[4 * beat:4 * beat + 4]) + "\n")
        with open(prefix + "_vec.hex", "w") as handle:
            for last, values in vec_words:
                handle.write(f"{last:x}" + word_hex(values) + "\n")
        with open(prefix + "_scal.hex", "w") as handle:
            for values in scal_words:
                handle.write(word_hex(values) + "\n")
        with open(prefix + "_expect.hex", "w") as handle:
            for values in triangle:
                handle.write(word_hex(values) + "\n")
            for beat in range(GR_WORDS // 2):
                handle.write(word_hex(gradient[4 * beat:4 * beat + 4]) + "\n")


if __name__ == "__main__":
    main()
