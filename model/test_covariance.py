import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from coherence import GAMMA_ONE, gain_for_bin, gamma_squared  # noqa: E402
from covariance import EXP_MAX, MANT_BITS, pack, products, unpack, update_bin, value  # noqa: E402

FULL_SCALE = 32768
ZERO = ([0] * 16, 0)
MANT_MIN = -(1 << (MANT_BITS - 1))
MANT_MAX = (1 << (MANT_BITS - 1)) - 1


def noise(rng, level_db, mixing):
    """One bin of four mics: complex noise at level_db dBFS per mic through a fixed mixing matrix."""
    amplitude = FULL_SCALE * 10.0 ** (level_db / 20.0) / 2.0 ** 0.5
    sources = [complex(rng.gauss(0.0, amplitude), rng.gauss(0.0, amplitude)) for _ in range(4)]
    x = []
    for row in mixing:
        sample = sum(weight * source for weight, source in zip(row, sources))
        re = max(-FULL_SCALE, min(FULL_SCALE - 1, int(round(sample.real))))
        im = max(-FULL_SCALE, min(FULL_SCALE - 1, int(round(sample.imag))))
        x.append((re, im))
    return x


MIXING = ((1.0, 0.0, 0.0, 0.0), (0.6, 0.8, 0.0, 0.0), (0.3j, 0.2, 0.93, 0.0), (0.5, -0.4j, 0.3, 0.7))


def reference(r, x, shift):
    """The same recursion in floating point, in units of 2^-30."""
    a = 2.0 ** -shift
    return [old + a * (new - old) for old, new in zip(r, products(x))]


def check_range(cov):
    mantissas, exponent = cov
    assert 0 <= exponent <= EXP_MAX
    assert all(MANT_MIN <= m <= MANT_MAX for m in mantissas)


def worst_error(cov, r):
    """Largest element error relative to the largest diagonal element."""
    diagonal = max(r[0:4])
    return max(abs(value(cov, i) - r[i]) for i in range(16)) / diagonal


def run(rng, cov, r, level_db, shift, updates):
    for _ in range(updates):
        x = noise(rng, level_db, MIXING)
        cov = update_bin(cov, x, shift)
        r = reference(r, x, shift)
        check_range(cov)
    return cov, r


def test_convergence_at_minus_70_dbfs():
    # Bound of the specification: 2^(shift - 24) of the largest diagonal element.
    rng = random.Random(70)
    for shift in (4, 8, 12):
        cov, r = run(rng, ZERO, [0.0] * 16, -70.0, shift, 12 << shift if shift < 12 else 20000)
        limit = 2.0 ** (shift - 24)
        assert worst_error(cov, r) < limit, (shift, worst_error(cov, r))
        assert 6 <= cov[1] <= 10


def test_constant_input_converges_exactly():
    x = [(-10, 3), (7, -1), (0, 11), (-4, -4)]
    cov = ZERO
    for _ in range(3000):
        cov = update_bin(cov, x, 6)
    p = products(x)
    assert [value(cov, i) for i in range(16)] == [float(v) for v in p]


def test_level_falls_from_full_scale_to_floor():
    rng = random.Random(5)
    shift = 4
    cov, r = run(rng, ZERO, [0.0] * 16, 0.0, shift, 200)
    high_exponent = cov[1]
    cov, r = run(rng, cov, r, -90.0, shift, 1200)
    assert high_exponent >= 29
    assert cov[1] <= 4
    assert worst_error(cov, r) < 2.0 ** (shift - 24)


def test_all_zero_input_reaches_zero():
    rng = random.Random(9)
    cov, r = run(rng, ZERO, [0.0] * 16, -6.0, 3, 100)
    silent = [(0, 0)] * 4
    for _ in range(2000):
        cov = update_bin(cov, silent, 3)
        check_range(cov)
    assert cov == ZERO
    assert gain_for_bin(cov, {"gain_min": 0x0800, "gate_threshold": 0x1000}) == (0x0800, 1)


def test_dead_microphone():
    rng = random.Random(3)
    cov = ZERO
    for _ in range(300):
        x = noise(rng, -20.0, MIXING)
        x[3] = (0, 0)
        cov = update_bin(cov, x, 5)
        check_range(cov)
        for i in (3, 8, 9, 12, 13, 14, 15):
            assert cov[0][i] == 0
    dead_reference = ZERO
    for _ in range(300):
        x = noise(rng, -20.0, MIXING)
        x[2] = (0, 0)
        dead_reference = update_bin(dead_reference, x, 5)
    assert gamma_squared(dead_reference) == 0


def test_saturation_never_wraps():
    extremes = [-FULL_SCALE, FULL_SCALE - 1, 0, 1, -1]
    rng = random.Random(1)
    for trial in range(300):
        shift = trial % 16
        cov, r = ZERO, [0.0] * 16
        for _ in range(40):
            x = [(rng.choice(extremes), rng.choice(extremes)) for _ in range(4)]
            cov = update_bin(cov, x, shift)
            r = reference(r, x, shift)
            check_range(cov)
            for i in range(16):
                if r[i] > 2.0 ** 28:
                    assert cov[0][i] > 0
                if r[i] < -2.0 ** 28:
                    assert cov[0][i] < 0
    full = [(-FULL_SCALE, -FULL_SCALE)] * 4
    cov = ZERO
    for _ in range(200):
        cov = update_bin(cov, full, 2)
    assert cov[1] == EXP_MAX and cov[0][0] == 1 << 28


def test_level_jumps_stay_in_range():
    # update_bin asserts that every aligned operand fits its 30 bits
    rng = random.Random(8)
    for shift in range(16):
        cov = ZERO
        for _ in range(400):
            level = rng.choice((0.0, -3.0, -40.0, -70.0, -95.0, -200.0))
            x = noise(rng, level, MIXING) if level > -150.0 else [(0, 0)] * 4
            cov = update_bin(cov, x, shift)
            check_range(cov)


def test_pack_round_trip():
    rng = random.Random(2)
    for _ in range(200):
        cov = ([rng.randint(MANT_MIN, MANT_MAX) for _ in range(16)], rng.randint(0, EXP_MAX))
        even, odd = pack(cov)
        assert even >> 245 == 0 and odd >> 240 == 0
        assert unpack(even, odd) == cov


def test_gamma_against_exact_ratio():
    rng = random.Random(4)
    for _ in range(2000):
        r00 = rng.randint(1, MANT_MAX) >> rng.randint(0, 28)
        r22 = rng.randint(1, MANT_MAX) >> rng.randint(0, 28)
        r00 = max(r00, 1)
        r22 = max(r22, 1)
        limit = (r00 * r22) ** 0.5
        magnitude = rng.uniform(0.0, 1.2) * limit
        angle = rng.uniform(0.0, 6.2832)
        re = int(magnitude * __import__("math").cos(angle))
        im = int(magnitude * __import__("math").sin(angle))
        if max(abs(re), abs(im)) > MANT_MAX:
            continue
        cov = ([r00, 0, r22, 0, 0, 0, re, im] + [0] * 8, 7)
        exact = min((re * re + im * im) / (r00 * r22), 1.0) * GAMMA_ONE
        assert abs(gamma_squared(cov) - exact) <= 2.0 + exact * 2.0 ** -12, (r00, r22, re, im)
    assert gamma_squared(([0, 0, 5, 0, 0, 0, 1, 1] + [0] * 8, 3)) == 0
    assert gamma_squared(([5, 0, -1, 0, 0, 0, 1, 1] + [0] * 8, 3)) == 0
    assert gamma_squared(([4, 0, 4, 0, 0, 0, 4, 4] + [0] * 8, 3)) == GAMMA_ONE


def test_gain_mapping():
    cfg = {"gain_min": 0x0800, "gate_threshold": 0x4000}
    assert gain_for_bin(ZERO, cfg) == (0x0800, 1)
    coherent = ([4, 0, 4, 0, 0, 0, 4, 0] + [0] * 8, 0)
    gain, gate_open = gain_for_bin(coherent, cfg)
    assert 0x3FFE <= gain <= 0x4000 and gate_open == 0


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except AssertionError as error:
                failed += 1
                print("FAIL", name, error)
    print("MODEL FAIL" if failed else "MODEL PASS")
    sys.exit(1 if failed else 0)
