import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import covariance  # noqa: E402
import recip  # noqa: E402
import solver  # noqa: E402

COHERENCE_REQUESTS = 4096
BINS = 256
PAIRS = covariance.PAIRS

# Per frame: steering valid, bins updated, update spacing in cycles, the solver settings, and
# late, the cycles from the next frame start to this frame's last update (0 when it comes first).
SCHEDULE = [
    dict(steer=1, bins=256, spacing=16, cfg=dict(cfg_load_rel_shift=10, cfg_load_abs=40, cfg_dhrd_floor=0x0800)),
    dict(steer=0, bins=256, spacing=16, cfg=dict(cfg_load_rel_shift=10, cfg_load_abs=40, cfg_dhrd_floor=0x0800)),
    dict(steer=1, bins=100, spacing=16, cfg=dict(cfg_load_rel_shift=4, cfg_load_abs=3000, cfg_dhrd_floor=0x1400)),
    dict(steer=1, bins=256, spacing=224, cfg=dict(cfg_load_rel_shift=15, cfg_load_abs=0, cfg_dhrd_floor=0x0000)),
    dict(steer=1, bins=256, spacing=16, cfg=dict(cfg_load_rel_shift=7, cfg_load_abs=65535, cfg_dhrd_floor=0x3000)),
    dict(steer=1, bins=60, spacing=16, cfg=dict(cfg_load_rel_shift=12, cfg_load_abs=43, cfg_dhrd_floor=0x0800)),
    dict(steer=1, bins=256, spacing=200, cfg=dict(cfg_load_rel_shift=9, cfg_load_abs=100, cfg_dhrd_floor=0x0800)),
    dict(steer=1, bins=256, spacing=229, late=3, cfg=dict(cfg_load_rel_shift=10, cfg_load_abs=43, cfg_dhrd_floor=0x0800)),
    dict(steer=1, bins=120, spacing=200, late=20, cfg=dict(cfg_load_rel_shift=14, cfg_load_abs=43, cfg_dhrd_floor=0x0800)),
    dict(steer=1, bins=256, spacing=16, cfg=dict(cfg_load_rel_shift=12, cfg_load_abs=0, cfg_dhrd_floor=0x0010)),
]

# From frame 7 on, some bins hold an interferer close to the bin's own left look direction,
# whose weights lie beyond Q3.13, so the bin falls back on saturation alone.
STEERED_FROM = 7
STEERED_EVERY = 16

# Near-singular bins of the last frame: the diagonal lies below a rank-one matrix by the
# relative load, every pivot is barely positive, and a term of p = z / D (the first two) or
# of L (the third) leaves 48 bits. They were found by a search with the model and use the
# steering vector below for both ears.
OVERFLOW_FRAME = 9
OVERFLOW_BINS = {
    250: ([77277929, 105540315, 70207507, 57574070, 19703993, 88210686, 70589847, 21293292,
           29384898, 59963693, 42264241, -75075779, 75867264, -18235455, 43323073, 46632990], 10),
    251: ([50974452, 34602596, 77154516, 117076917, -40590183, 11032993, 58606739, 22501212,
           39920853, -66218872, -41745423, -30564214, -46063472, 44033661, 16646935, -93638869], 10),
    252: ([95010880, 94004044, 54169203, 110435829, 82265474, 46687505, 48093847, -53349933,
           -87148949, 53990501, 15412865, -69764266, -48884414, 89492748, -74364698, -21586600], 10),
}
OVERFLOW_STEERING = [(12902, -5905), (12986, 11335), (-19232, 17942)]


def quantize(matrix, rng):
    """Block floating-point bin of a Hermitian matrix, with the layout's upper triangle."""
    values = [matrix[i, i].real for i in range(4)]
    for row, column in PAIRS:
        values += [matrix[row, column].real, matrix[row, column].imag]
    largest = max(abs(v) for v in values)
    exponent = 0
    while exponent < 31 and largest * 2.0 ** (58 - exponent) >= 2**29 - 1:
        exponent += 1
    mantissas = [int(np.floor(v * 2.0 ** (58 - exponent))) for v in values]
    mantissas = [max(-(2**29), min(2**29 - 1, m)) for m in mantissas]
    return mantissas, exponent


def random_covariance(rng, level_db, rank=4, floor_db=None):
    size = 32
    mixing = rng.standard_normal((4, rank)) + 1j * rng.standard_normal((4, rank))
    sources = rng.standard_normal((rank, size)) + 1j * rng.standard_normal((rank, size))
    samples = mixing @ sources
    samples *= 10 ** (level_db / 20) / np.sqrt(np.mean(np.abs(samples) ** 2))
    if floor_db is not None:
        noise = rng.standard_normal((4, size)) + 1j * rng.standard_normal((4, size))
        samples += noise * 10 ** (floor_db / 20) / np.sqrt(2)
    return samples @ samples.conj().T / size


def special_case(kind, rng):
    big = 2**28
    if kind == "indefinite":
        return [big, big, big, big, big, big] + [0] * 10, 20
    if kind == "zero":
        return [0] * 16, rng.randrange(32)
    if kind == "full":
        return [2**29 - 1] * 4 + [rng.choice((2**29 - 1, -(2**29))) for _ in range(12)], 31
    if kind == "garbage":
        return [rng.randrange(-(2**29), 2**29) for _ in range(16)], rng.randrange(32)
    if kind == "dead":
        rng_np = np.random.default_rng(rng.randrange(1 << 30))
        matrix = random_covariance(rng_np, -20)
        matrix[3, :] = 0
        matrix[:, 3] = 0
        return quantize(matrix, rng)
    raise ValueError(kind)


def steered_case(rng_np, d_left):
    d = np.array([1.0] + [complex(re, im) / 2**14 for re, im in d_left])
    b = d.copy()
    b[rng_np.integers(1, 4)] *= 1 + rng_np.uniform(0.05, 0.15)
    return quantize(1e-2 * np.outer(b, b.conj()) + 1e-6 * np.eye(4), None)


def covariance_for(rng, rng_np, frame, index):
    choice = rng.random()
    if choice < 0.05:
        kind = rng.choice(["indefinite", "zero", "full", "garbage", "dead"])
        return special_case(kind, rng)
    if choice < 0.2:
        matrix = random_covariance(rng_np, rng.uniform(-40, 0), rank=1, floor_db=rng.uniform(-110, -60))
        return quantize(matrix, rng)
    matrix = random_covariance(rng_np, rng.uniform(-100, 3))
    return quantize(matrix, rng)


def steering_for(rng):
    stored = []
    for _ in range(6):
        magnitude = rng.uniform(0.2, 1.9)
        angle = rng.uniform(-np.pi, np.pi)
        stored.append((int(round(magnitude * np.cos(angle) * 2**14)), int(round(magnitude * np.sin(angle) * 2**14))))
    return stored[0:3], stored[3:6]


def main(folder):
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(1)
    rng_np = np.random.default_rng(2)

    steering = [steering_for(rng) for _ in range(BINS)]
    for index in OVERFLOW_BINS:
        steering[index] = (OVERFLOW_STEERING, OVERFLOW_STEERING)
    rng_steered = np.random.default_rng(3)
    with open(os.path.join(folder, "steering.hex"), "w") as out:
        for d_left, d_right in steering:
            for word in solver.pack_steering(d_left, d_right):
                out.write("%024x\n" % word)

    with open(os.path.join(folder, "schedule.hex"), "w") as out:
        for frame in SCHEDULE:
            cfg = frame["cfg"]
            out.write("%x %03x %04x %x %04x %04x %04x\n" % (
                frame["steer"], frame["bins"], frame["spacing"],
                cfg["cfg_load_rel_shift"], cfg["cfg_load_abs"], cfg["cfg_dhrd_floor"], frame.get("late", 0)))

    fallbacks = []
    with open(os.path.join(folder, "covariance.hex"), "w") as cov_out, \
            open(os.path.join(folder, "weights.hex"), "w") as weight_out:
        for number, frame in enumerate(SCHEDULE):
            count = 0
            for index in range(BINS):
                cov = covariance_for(rng, rng_np, number, index)
                if number >= STEERED_FROM and index % STEERED_EVERY == 3:
                    cov = steered_case(rng_steered, steering[index][0])
                if number == OVERFLOW_FRAME and index in OVERFLOW_BINS:
                    cov = OVERFLOW_BINS[index]
                word_even, word_odd = covariance.pack(cov)
                cov_out.write("%064x\n%064x\n" % (word_even, word_odd))
                d_left, d_right = steering[index]
                w_left, w_right, fell_back = solver.solve_bin(cov, d_left, d_right, frame["cfg"])
                left = solver.pack_weights(w_left)
                right = solver.pack_weights(w_right)
                weight_out.write("%016x%016x %016x%016x %x\n" % (left[1], left[0], right[1], right[0], int(fell_back)))
                if index < frame["bins"] and frame["steer"]:
                    count += int(fell_back)
            fallbacks.append(count)
    with open(os.path.join(folder, "reciprocal.hex"), "w") as out:
        for _ in range(COHERENCE_REQUESTS):
            x = rng.randrange(0, 1 << rng.randrange(1, 33))
            op = rng.randrange(2)
            mant, exp = recip.recip(x, op)
            out.write("%x %08x %06x %02x\n" % (op, x, mant, exp & 0xFF))
    print("fallback bins per frame:", fallbacks)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "unit", "solver"))
