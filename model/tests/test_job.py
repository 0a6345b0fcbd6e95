import numpy as np
import pytest

from marg_model import fp32
from marg_model.job import FmaStats, factor, pass_operands, run_job, unpack_job, update
from marg_model.packets import (
    KEPT_POSITIONS, build_load_packet, prior_matrix, triangle_word, unpack_lanes,
)


def to_words(array):
    return [[fp32.to_bits(float(value)) for value in row] for row in np.atleast_2d(array)]


def random_system(seed, m):
    rng = np.random.default_rng(seed)
    size = 96 + m
    a = rng.standard_normal((size, size))
    matrix = (a @ a.T / size + np.eye(size)).astype(np.float32).astype(np.float64)
    gradient = rng.standard_normal(96).astype(np.float32).astype(np.float64)
    dropped_gradient = rng.standard_normal(m).astype(np.float32).astype(np.float64)
    return matrix, gradient, dropped_gradient


def load_packet(matrix, gradient, dropped_gradient, m, job_id=1):
    return build_load_packet(
        job_id,
        to_words(matrix[:96, :96]),
        to_words(gradient)[0],
        to_words(matrix[96:, 96:]),
        to_words(dropped_gradient)[0],
        to_words(matrix[96:, :96]),
    )


def prior_floats(output):
    kept, gradient = prior_matrix(output)
    return (np.array([[fp32.to_float(v) for v in row] for row in kept]),
            np.array([fp32.to_float(v) for v in gradient]))


def schur(matrix, gradient, dropped_gradient, rows):
    kept = matrix[:96, :96]
    coupling = matrix[96:, :96][rows]
    dropped = matrix[96:, 96:][np.ix_(rows, rows)]
    y = dropped_gradient[rows]
    return (kept - coupling.T @ np.linalg.solve(dropped, coupling),
            gradient - coupling.T @ np.linalg.solve(dropped, y))


# Algebra against float64
@pytest.mark.parametrize("m, seed", [(1, 1), (2, 2), (5, 3), (15, 4)])
def test_schur_complement(m, seed):
    matrix, gradient, dropped_gradient = random_system(seed, m)
    output, info = run_job(load_packet(matrix, gradient, dropped_gradient, m))
    assert info["passes"] == m and info["pivot_error"] == 0 and info["nonfinite"] == 0
    kept, prior_gradient = prior_floats(output)
    expected_kept, expected_gradient = schur(matrix, gradient, dropped_gradient, list(range(m)))
    assert np.abs(kept - expected_kept).max() <= 1e-5 * np.abs(expected_kept).max()
    assert np.abs(prior_gradient - expected_gradient).max() <= 1e-5 * np.abs(expected_gradient).max()


def test_skipped_step_drops_its_state():
    m = 4
    matrix, gradient, dropped_gradient = random_system(5, m)
    matrix[96 + 2, :] = matrix[:, 96 + 2] = 0.0
    output, info = run_job(load_packet(matrix, gradient, dropped_gradient, m))
    assert info["steps"] == [True, True, False, True]
    assert info["pivot_error"] == 1 and info["pivot_index"] == 2 and info["passes"] == 3
    kept, prior_gradient = prior_floats(output)
    expected_kept, expected_gradient = schur(matrix, gradient, dropped_gradient, [0, 1, 3])
    assert np.abs(kept - expected_kept).max() <= 1e-5 * np.abs(expected_kept).max()
    assert np.abs(prior_gradient - expected_gradient).max() <= 1e-5 * np.abs(expected_gradient).max()


def test_first_invalid_index_is_reported():
    m = 5
    matrix, gradient, dropped_gradient = random_system(6, m)
    dropped = to_words(matrix[96:, 96:])
    for j in (1, 3):
        for t in range(m):
            if t != j:
                dropped[j][t] = dropped[t][j] = 0
    dropped[1][1] = 0x80000000
    dropped[3][3] = 0xBF800000
    coupling = to_words(matrix[96:, :96])
    coupling[1][7] = fp32.POS_INF
    coupling[3][9] = fp32.NEG_INF
    packet = build_load_packet(1, to_words(matrix[:96, :96]), to_words(gradient)[0], dropped,
                               to_words(dropped_gradient)[0], coupling)
    output, info = run_job(packet)
    assert info["steps"] == [True, False, True, False, True]
    assert info["pivot_index"] == 1 and info["nonfinite"] == 0


# Padding lanes
def test_padding_lanes_are_zero_and_mirror_differs():
    matrix, gradient, dropped_gradient = random_system(7, 1)
    kept = to_words(matrix[:96, :96])
    kept[4][6] = kept[6][4] = fp32.ONE
    coupling = to_words(matrix[96:, :96])
    coupling[0][4] = fp32.ONE
    coupling[0][6] = 0x40400000
    packet = build_load_packet(1, kept, to_words(gradient)[0], [[0x40400000]],
                               to_words(dropped_gradient)[0], coupling)
    output, info = run_job(packet)
    assert info["reciprocals"] == [0x3EAAAAAB]
    assert unpack_lanes(output[triangle_word(6, 1)][0])[0] == 0xB3000000
    assert unpack_lanes(output[triangle_word(4, 1)][0])[2] == 0
    for (i, k), (beat, _) in zip(KEPT_POSITIONS, output):
        for lane, value in enumerate(unpack_lanes(beat)):
            if 4 * k + lane > i:
                assert value == 0


# FMA count per job
def test_fma_count():
    m = 15
    matrix, gradient, dropped_gradient = random_system(8, m)
    stats = FmaStats()
    run_job(load_packet(matrix, gradient, dropped_gradient, m), stats)
    factor = sum(2 + n + n * (n + 1) // 2 + 96 * n + n for n in range(m))
    assert stats.calls == {"factor": factor, "update": m * (96 + 1 + 1200 * 4 + 96)}
    assert stats.nonfinite == {"factor": 0, "update": 0}


# Phases one at a time
def test_phases_match_run_job():
    m = 3
    matrix, gradient, dropped_gradient = random_system(9, m)
    packet = load_packet(matrix, gradient, dropped_gradient, m)
    output, info = run_job(packet)
    kept_words, prior_gradient, dropped, y, coupling = unpack_job(packet, m)
    reciprocals = factor(m, dropped, y, coupling)
    assert reciprocals == info["reciprocals"]
    passes = list(pass_operands(reciprocals, y, coupling))
    assert [j for j, _, _, _ in passes] == [0, 1, 2]
    for j, row, v, g in passes:
        assert v == [fp32.multiply(fp32.negate(reciprocals[j]), value) for value in row]
        assert g == fp32.multiply(fp32.negate(reciprocals[j]), y[j])
    update(kept_words, prior_gradient, reciprocals, y, coupling)
    assert prior_matrix(output)[1] == prior_gradient
