import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from coherence import gain_for_bin  # noqa: E402
from covariance import pack, update_bin  # noqa: E402

BINS = 256
FRAME_BINS = (256, 256, 200, 256)  # frame 2 is cut after 200 bins
OTHER_GATE = ((1, 70), (1, 71), (1, 150), (3, 5))  # frame, bin: the gate names another bin
FULL_SCALE = 32768
SHIFTS = ((4, 6), (0, 15), (2, 1), (15, 3))
CFG = {"gain_min": 0x0800, "gate_threshold": 0x6000}
HEADER = "// written by tests/unit/covariance/make_cases.py\n"


def clip(value):
    return max(-FULL_SCALE, min(FULL_SCALE - 1, int(round(value))))


def sample(rng, level_db):
    amplitude = FULL_SCALE * 10.0 ** (level_db / 20.0) / 2.0 ** 0.5
    return (clip(rng.gauss(0.0, amplitude)), clip(rng.gauss(0.0, amplitude)))


def coherent(rng, level_db, spread):
    """Four mics of one source plus independent noise, spread sets the noise share."""
    source = sample(rng, level_db)
    mics = []
    for _ in range(4):
        noise = sample(rng, level_db + spread)
        mics.append((clip(source[0] + noise[0]), clip(source[1] + noise[1])))
    return mics


def bin_input(rng, frame, k):
    """Input of bin k. Bins 0 to 63 hold the fixed cases, the rest random levels."""
    if k < 16:
        return [sample(rng, -70.0) for _ in range(4)]
    if k < 32:
        level = 0.0 if frame == 0 else -90.0
        return [sample(rng, level) for _ in range(4)]
    if k < 40:
        return [(0, 0)] * 4
    if k < 48:
        mics = coherent(rng, -20.0, -10.0)
        mics[3] = (0, 0)
        return mics
    if k < 56:
        extremes = (-FULL_SCALE, FULL_SCALE - 1, -FULL_SCALE + 1, 0)
        return [(rng.choice(extremes), rng.choice(extremes)) for _ in range(4)]
    if k < 64:
        level = 0.0 if frame < 2 else None
        return [(0, 0)] * 4 if level is None else [sample(rng, level) for _ in range(4)]
    level = rng.uniform(-95.0, 0.0)
    return coherent(rng, level, rng.uniform(-30.0, 10.0))


def word(x):
    value = 0
    for m, (re, im) in enumerate(x):
        value |= (re & 0xFFFF) << (32 * m)
        value |= (im & 0xFFFF) << (32 * m + 16)
    return value


def main(out_dir):
    rng = random.Random(2026)
    r_y = [([0] * 16, 0) for _ in range(BINS)]
    r_n = [([0] * 16, 0) for _ in range(BINS)]
    gate = [1] * BINS
    stimulus, ry_writes, rn_writes, gains = [], [], [], []
    totals = []
    for frame, count in enumerate(FRAME_BINS):
        shift_y, shift_n = SHIFTS[frame]
        for k in range(count):
            x = bin_input(rng, frame, k)
            other = 1 if (frame, k) in OTHER_GATE else 0
            stimulus.append("%032x%02x%x%x%x" % (word(x), k, shift_y, shift_n, other))
            r_y[k] = update_bin(r_y[k], x, shift_y)
            even, odd = pack(r_y[k])
            ry_writes.append("%03x%064x" % (2 * k, even))
            ry_writes.append("%03x%064x" % (2 * k + 1, odd))
            if gate[k] and not other:
                r_n[k] = update_bin(r_n[k], x, shift_n)
                even, odd = pack(r_n[k])
                rn_writes.append("%03x%064x" % (2 * k, even))
                rn_writes.append("%03x%064x" % (2 * k + 1, odd))
            gain, gate_open = gain_for_bin(r_y[k], CFG)
            gate[k] = gate_open
            gains.append("%02x%04x" % (k, (gate_open << 15) | gain))
        totals.append((count, len(ry_writes), len(rn_writes), len(gains)))

    os.makedirs(out_dir, exist_ok=True)
    for name, lines in (("stimulus", stimulus), ("ry_writes", ry_writes),
                        ("rn_writes", rn_writes), ("gains", gains)):
        with open(os.path.join(out_dir, name + ".hex"), "w") as handle:
            handle.write(HEADER + "\n".join(lines) + "\n")
    # frames, then per frame its bins and the R_y, R_n and gain writes up to its end
    with open(os.path.join(out_dir, "counts.hex"), "w") as handle:
        handle.write(HEADER + "%08x\n" % len(totals))
        for total in totals:
            handle.write("%08x\n%08x\n%08x\n%08x\n" % total)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases", "covariance"))
