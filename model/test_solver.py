import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import covariance  # noqa: E402
import solver  # noqa: E402

DISTORTIONLESS_LIMIT = 1.0e-3      # |w^H d - 1|
WEIGHT_LIMIT_LSB = 1.0             # against a float MVDR of the same loaded matrix
CASES = 300

CFG = dict(cfg_load_rel_shift=10, cfg_load_abs=40, cfg_dhrd_floor=0x0800)
NO_LOAD = dict(cfg_load_rel_shift=15, cfg_load_abs=0, cfg_dhrd_floor=0x0800)


def quantize(matrix):
    values = [matrix[i, i].real for i in range(4)]
    for row, column in covariance.PAIRS:
        values += [matrix[row, column].real, matrix[row, column].imag]
    largest = max(abs(v) for v in values)
    exponent = 0
    while exponent < 31 and largest * 2.0 ** (58 - exponent) >= 2**29 - 1:
        exponent += 1
    return [int(np.floor(v * 2.0 ** (58 - exponent))) for v in values], exponent


def stored_matrix(cov):
    mantissas, exponent = cov
    matrix = np.zeros((4, 4), dtype=complex)
    for i in range(4):
        matrix[i, i] = mantissas[i]
    for number, (row, column) in enumerate(covariance.PAIRS):
        matrix[row, column] = mantissas[4 + 2 * number] + 1j * mantissas[5 + 2 * number]
        matrix[column, row] = np.conj(matrix[row, column])
    return matrix, exponent


def loaded_matrix(cov, cfg):
    matrix, exponent = stored_matrix(cov)
    trace = int(sum(cov[0][0:4]))
    relative = trace >> cfg["cfg_load_rel_shift"] if trace > 0 else 0
    absolute = (cfg["cfg_load_abs"] << 20) >> exponent
    return matrix + (relative + absolute) * np.eye(4)


def steering(stored, reference):
    vector = np.ones(4, dtype=complex)
    positions = [i for i in range(4) if i != reference]
    for position, (re, im) in zip(positions, stored):
        vector[position] = complex(re, im) / 2**14
    return vector


def random_case(rng):
    level = 10 ** (rng.uniform(-100, 3) / 20)
    samples = rng.standard_normal((4, 64)) + 1j * rng.standard_normal((4, 64))
    matrix = samples @ samples.conj().T / 64 * level**2 / 2
    d_left = [tuple(int(v) for v in rng.integers(-24000, 24000, 2)) for _ in range(3)]
    d_right = [tuple(int(v) for v in rng.integers(-24000, 24000, 2)) for _ in range(3)]
    return quantize(matrix), d_left, d_right


def complex_weights(weights):
    return np.array([complex(re, im) for re, im in weights]) / 2**13


def well_conditioned_figures():
    rng = np.random.default_rng(7)
    worst_distortion = 0.0
    worst_weight = 0.0
    checked = 0
    for _ in range(CASES):
        cov, d_left, d_right = random_case(rng)
        matrix = loaded_matrix(cov, CFG)
        if np.linalg.cond(matrix) > 1e3:
            continue
        w_left, w_right, fell_back = solver.solve_bin(cov, d_left, d_right, CFG)
        assert not fell_back
        for stored, reference, weights in ((d_left, 0, w_left), (d_right, 2, w_right)):
            d = steering(stored, reference)
            u = np.linalg.solve(matrix, d)
            exact = u / (d.conj() @ u)
            if np.abs(exact.real).max() >= 3.99 or np.abs(exact.imag).max() >= 3.99:
                continue
            fixed = complex_weights(weights)
            worst_distortion = max(worst_distortion, abs(fixed.conj() @ d - 1))
            worst_weight = max(worst_weight, np.abs(fixed - exact).max() * 2**13)
            checked += 1
    return worst_distortion, worst_weight, checked


def test_well_conditioned_against_float():
    worst_distortion, worst_weight, checked = well_conditioned_figures()
    assert checked > CASES
    assert worst_distortion < DISTORTIONLESS_LIMIT, worst_distortion
    assert worst_weight < WEIGHT_LIMIT_LSB, worst_weight


def test_indefinite_falls_back():
    big = 2**28
    mantissas = [big, big, big, big, big, big] + [0] * 10
    w_left, w_right, fell_back = solver.solve_bin((mantissas, 20), [(0, 0)] * 3, [(0, 0)] * 3, NO_LOAD)
    assert fell_back
    assert w_left == solver.PASS_LEFT
    assert w_right == solver.PASS_RIGHT


def test_zero_falls_back():
    for exponent in (0, 17, 31):
        w_left, w_right, fell_back = solver.solve_bin(([0] * 16, exponent), [(100, 0)] * 3, [(0, 100)] * 3, NO_LOAD)
        assert fell_back
        assert w_left == solver.PASS_LEFT
        assert w_right == solver.PASS_RIGHT


def test_floor_falls_back():
    rng = np.random.default_rng(3)
    cov, d_left, d_right = random_case(rng)
    assert not solver.solve_bin(cov, d_left, d_right, CFG)[2]
    loud = ([2**29 - 1] * 4 + [0] * 12, 31)
    matched = [(0, 0)] * 3
    assert not solver.solve_bin(loud, matched, matched, dict(CFG, cfg_dhrd_floor=0x1000))[2]
    assert solver.solve_bin(loud, matched, matched, dict(CFG, cfg_dhrd_floor=0x2000))[2]


def test_identity_gives_matched_filter():
    cov = ([2**28] * 4 + [0] * 12, 10)
    d_left = [(2**14, 0), (0, 2**14), (-(2**14), 0)]
    w_left, _, fell_back = solver.solve_bin(cov, d_left, d_left, NO_LOAD)
    assert not fell_back
    expected = [(0x800, 0), (0x800, 0), (0, 0x800), (-0x800, 0)]
    assert all(abs(a - b) <= 1 for got, want in zip(w_left, expected) for a, b in zip(got, want))


def distortion_of(weights, stored, reference):
    return abs(complex_weights(weights).conj() @ steering(stored, reference) - 1)


def test_relative_shift_is_limited():
    # A positive-definite R_n at shift 15 lost its last pivot and wrapped an accumulator.
    mantissas = [134524469, 108975867, 86104374, 65923575, 70450903, -98471119, -23064597, 105124395,
                 -94149341, -2062873, -89029785, 38170825, -47796315, -69997222, 14529765, 73926902]
    cov = (mantissas, 28)
    matched = [(0x4000, 0)] * 3
    limited = solver.solve_bin(cov, matched, matched, dict(NO_LOAD, cfg_load_rel_shift=12))
    for shift in (13, 14, 15):
        w_left, w_right, fell_back = solver.solve_bin(cov, matched, matched, dict(NO_LOAD, cfg_load_rel_shift=shift))
        assert not fell_back
        assert distortion_of(w_left, matched, 0) < DISTORTIONLESS_LIMIT
        assert distortion_of(w_right, matched, 2) < DISTORTIONLESS_LIMIT
        assert (w_left, w_right) == limited[0:2]


def test_overflow_falls_back():
    # The diagonal residue cancels the load, so the last pivot is barely positive and p_3 overflows.
    mantissas = [77277929, 105540315, 70207507, 57574070, 19703993, 88210686, 70589847, 21293292,
                 29384898, 59963693, 42264241, -75075779, 75867264, -18235455, 43323073, 46632990]
    steer = [(12902, -5905), (12986, 11335), (-19232, 17942)]
    cfg = dict(cfg_load_rel_shift=12, cfg_load_abs=0, cfg_dhrd_floor=0x0010)
    w_left, w_right, fell_back = solver.solve_bin((mantissas, 10), steer, steer, cfg)
    assert fell_back
    assert w_left == solver.PASS_LEFT
    assert w_right == solver.PASS_RIGHT


def test_weight_saturation_falls_back():
    # An interferer 10% off the look direction needs w_3 = -6.31, beyond Q3.13.
    b = np.array([1, 1, 1, 1.1])
    cov = quantize(1e-2 * np.outer(b, b) + 1e-6 * np.eye(4))
    matched = [(0x4000, 0)] * 3
    cfg = dict(cfg_load_rel_shift=10, cfg_load_abs=43, cfg_dhrd_floor=0x0800)
    u = np.linalg.solve(loaded_matrix(cov, cfg), np.ones(4))
    assert np.abs(u / u.sum()).max() > 4
    w_left, w_right, fell_back = solver.solve_bin(cov, matched, matched, cfg)
    assert fell_back
    assert w_left == solver.PASS_LEFT
    assert w_right == solver.PASS_RIGHT


def test_packing():
    words = solver.pack_weights([(1, -1), (2, -2), (3, -3), (0x2000, 0)])
    assert words[0] == 0xFFFE_0002_FFFF_0001
    assert words[1] == 0x0000_2000_FFFD_0003


if __name__ == "__main__":
    test_well_conditioned_against_float()
    distortion, weight, checked = well_conditioned_figures()
    print("cases %d, worst |w^H d - 1| %.3g, worst weight error %.3f LSB" % (checked, distortion, weight))
    test_indefinite_falls_back()
    test_zero_falls_back()
    test_floor_falls_back()
    test_identity_gives_matched_filter()
    test_relative_shift_is_limited()
    test_overflow_falls_back()
    test_weight_saturation_falls_back()
    test_packing()
    print("PASS")
