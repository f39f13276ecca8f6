#!/usr/bin/env python3
"""Writes the stream unit-test inputs in tests/cases/stream/, and the outputs the models expect for them."""
import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import apply  # noqa: E402
import frames  # noqa: E402
from frames import Word  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "stream")
HOP = 58750
CORE_NS = 8.510
RX_NS = 20.0


def burst_times(start, count):
    """Core cycles at which words sent at the full 50 MHz rate reach the FIFO head."""
    return [start + int(i * RX_NS / CORE_NS) for i in range(count)]


def frame_words(rng, times, lost_at=None, frame_at=()):
    words = []
    for i, time in enumerate(times):
        words.append(Word(time, int(i == lost_at), int(i == 0 or i in frame_at), rng.getrandbits(16)))
    return words


def spread_times(start, bins, spacing=229):
    times = []
    for k in range(bins):
        times += burst_times(start + spacing * k, 8)
    return times


# FRAME RULES CASE

def frame_case(rng):
    words = []
    enable_low = []
    resets = []

    # words before any frame after reset are dropped silently
    words += [Word(t, 0, 0, rng.getrandbits(16)) for t in burst_times(5, 10)]

    # A: burst frame, then five long-frame words, then an early start
    a = 100
    words += frame_words(rng, burst_times(a, 2048))
    words += [Word(t, 0, 0, rng.getrandbits(16)) for t in burst_times(a + 6000, 5)]
    words += frame_words(rng, burst_times(a + 10000, 40))

    # B: spread frame cut by a lost word in bin 100
    b = a + HOP
    words += frame_words(rng, spread_times(b, 256), lost_at=8 * 100 + 3)

    # C: burst frame, complete
    c = b + HOP
    words += frame_words(rng, burst_times(c, 2048))

    # D: bin 51 stalls past its deadline, the rest is discarded
    d = c + HOP
    times = burst_times(d, 8 * 51 + 4) + burst_times(d + 15000, 8 * 205 - 4)
    words += frame_words(rng, times)

    # E: spread frame cut after 58,000 cycles by a new start that is accepted (F)
    e = d + HOP
    words += frame_words(rng, spread_times(e, 254))
    f = e + 58300
    words += frame_words(rng, burst_times(f, 2048))

    # G: bin 10 completes exactly at its deadline, H: one cycle after it
    g = f + HOP
    deadline_10 = frames.DEADLINE_FIRST + 10 * frames.DEADLINE_STEP
    times = burst_times(g, 87) + [g + deadline_10] + burst_times(g + deadline_10 + 3, 2048 - 88)
    words += frame_words(rng, times)
    h = g + HOP
    times = burst_times(h, 87) + [h + deadline_10 + 1] + burst_times(h + deadline_10 + 4, 40)
    words += frame_words(rng, times)

    # I: early rx_frame in mid-frame, which cuts it and is itself discarded
    i = h + HOP
    words += frame_words(rng, burst_times(i, 2048), frame_at=(300,))

    # J: accept_enable low in mid-frame, then a frame that completes
    j = i + HOP
    words += frame_words(rng, burst_times(j, 2048))
    enable_low.append((j + 2000, j + 2600))
    k = j + HOP
    words += frame_words(rng, burst_times(k, 2048))

    # L: core reset in mid-frame, the rest is dropped silently
    m = k + HOP
    words += frame_words(rng, burst_times(m, 2048))
    resets.append((m + 1500, m + 1503))

    # N: spread frame cut by a start word with the lost mark, which starts O
    n = m + HOP
    words += frame_words(rng, spread_times(n, 254))
    o = n + 58300
    start_lost = frame_words(rng, burst_times(o, 2048))
    start_lost[0] = start_lost[0]._replace(lost=1)
    words += start_lost

    # a short gap, then FIFO words presented back to back
    p = o + HOP
    packed = frame_words(rng, [p + count // 4 for count in range(2048)])
    words += packed

    # a start one cycle early, then one exactly at the limit after the next
    q = p + frames.EARLY_LIMIT - 1
    words += frame_words(rng, [q])
    r = p + frames.EARLY_LIMIT + 10
    words += frame_words(rng, burst_times(r, 2048))
    s = r + frames.EARLY_LIMIT
    words += frame_words(rng, burst_times(s, 2048))

    # locked falls 117,500 cycles after the last accepted start
    cycles = s + 120000
    words.sort(key=lambda word: word.arrival)
    rows, reads = frames.run(words, cycles, enable_low, resets)

    stim = [f"{cycles} {len(words)} {len(enable_low)} {len(resets)}"]
    stim += [f"{start} {end}" for start, end in enable_low]
    stim += [f"{start} {end}" for start, end in resets]
    stim += [f"{w.arrival} {w.lost} {w.frame} {w.data:04x}" for w in words]
    return stim, rows


# RX TO TX PATH CASE

def extreme(rng):
    return rng.choice([-32768, 32767, 0, -1, 1]) if rng.random() < 0.2 else rng.randint(-32768, 32767)


def weight(rng):
    if rng.random() < 0.2:
        return (rng.choice([-32768, 32767, 0x2000, -0x2000, 0]), rng.choice([-32768, 32767, 0]))
    return (rng.randint(-12000, 12000), rng.randint(-12000, 12000))


def path_case(rng):
    """Two frames on the rx pins: a burst and one with random gaps, and the tx words they give."""
    weights = []
    gains = []
    for k in range(256):
        if k % 16 == 0:
            w_left = [(0x2000, 0), (0, 0), (0, 0), (0, 0)]
            w_right = [(0, 0), (0, 0), (0x2000, 0), (0, 0)]
        else:
            w_left = [weight(rng) for _ in range(4)]
            w_right = [weight(rng) for _ in range(4)]
        weights.append((w_left, w_right))
        gain = rng.choice([0, 0x4000, 0x7fff, 1]) if k % 7 == 0 else rng.getrandbits(15)
        gains.append((rng.getrandbits(1) << 15) | gain)

    mem = []
    for w_left, w_right in weights:
        left = apply.pack_weights(w_left)
        right = apply.pack_weights(w_right)
        mem.append(f"{left[0]:016x} {right[0]:016x}")
        mem.append(f"{left[1]:016x} {right[1]:016x}")
    mem += [f"{gain:04x}" for gain in gains]

    rx = []
    expect = []
    for frame_number in range(2):
        for k in range(256):
            x = [(extreme(rng), extreme(rng)) for _ in range(4)]
            if k == 5 and frame_number == 0:
                x = [(-32768, -32768)] * 4
            if k == 6 and frame_number == 0:
                x = [(32767, 32767)] * 4
            for index, word in enumerate(apply.bin_words(x)):
                if k == 0 and index == 0:
                    gap = 24000 * frame_number
                elif frame_number == 0:
                    gap = 0
                else:
                    gap = rng.choice([0, 0, 0, 1, 3, 20])
                rx.append(f"{gap} {int(k == 0 and index == 0)} {word:04x}")
            z_left, z_right = apply.apply_bin(x, weights[k][0], weights[k][1], gains[k] & 0x7fff)
            words = apply.tx_words(z_left, z_right)
            expect.append(f"{k} {gains[k] >> 15} " + " ".join(f"{w:04x}" for w in words))
    return mem, rx, expect


def write_or_check(name, lines, check):
    path = os.path.join(CASES, name)
    text = "\n".join(lines) + "\n"
    if check:
        with open(path) as handle:
            if handle.read() != text:
                print(f"FAIL {path} differs from what the generator writes")
                return False
        return True
    with open(path, "w") as handle:
        handle.write(text)
    return True


def write_expected(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare the inputs with the committed files")
    parser.add_argument("--expected", help="folder for the expected outputs")
    args = parser.parse_args()
    stim, rows = frame_case(random.Random(1))
    mem, rx, expect = path_case(random.Random(2))
    results = [
        write_or_check("frames.stim", stim, args.check),
        write_or_check("path.mem", mem, args.check),
        write_or_check("path.rx", rx, args.check),
    ]
    if args.expected:
        write_expected(args.expected, "frames.expect", rows)
        write_expected(args.expected, "path.expect", expect)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
