import os
import sys

sys.path.insert(0, os.path.dirname(__file__))

import apply  # noqa: E402
import frames  # noqa: E402
from frames import Word  # noqa: E402

UNITY_WEIGHT = 0x2000
UNITY_GAIN = 0x4000
ZERO = (0, 0)


# APPLY

def test_pass_through_weights_copy_the_reference_mics():
    x = [(1234, -5678), (-32768, 32767), (-1, 1), (300, -300)]
    w_left = [(UNITY_WEIGHT, 0), ZERO, ZERO, ZERO]
    w_right = [ZERO, ZERO, (UNITY_WEIGHT, 0), ZERO]
    z_left, z_right = apply.apply_bin(x, w_left, w_right, UNITY_GAIN)
    assert z_left == x[0]
    assert z_right == x[2]


def test_weights_are_conjugated():
    x = [(0, 8192), ZERO, ZERO, ZERO]
    w = [(0, UNITY_WEIGHT), ZERO, ZERO, ZERO]
    z_left, _ = apply.apply_bin(x, w, w, UNITY_GAIN)
    assert z_left == (8192, 0)


def test_y_rounds_half_up():
    w = [(1, 0), ZERO, ZERO, ZERO]
    up, _ = apply.apply_bin([(4096, 0), ZERO, ZERO, ZERO], w, w, UNITY_GAIN)
    down, _ = apply.apply_bin([(-4096, 0), ZERO, ZERO, ZERO], w, w, UNITY_GAIN)
    assert up == (1, 0)
    assert down == (0, 0)


def test_z_rounds_half_up():
    x = [(1, -1), ZERO, ZERO, ZERO]
    w = [(UNITY_WEIGHT, 0), ZERO, ZERO, ZERO]
    z_left, _ = apply.apply_bin(x, w, w, 0x2000)
    assert z_left == (1, 0)


def test_outputs_saturate():
    x = [(-32768, -32768)] * 4
    w = [(-32768, 0)] * 4
    z_left, _ = apply.apply_bin(x, w, w, 0x7FFF)
    assert z_left == (32767, 32767)
    w = [(32767, 0)] * 4
    z_left, _ = apply.apply_bin(x, w, w, 0x7FFF)
    assert z_left == (-32768, -32768)


def test_y_saturates_before_the_gain():
    x = [(-32768, 0)] * 4
    w = [(-32768, 0)] * 4
    z_left, _ = apply.apply_bin(x, w, w, 1)
    assert z_left == (8, 0)


def test_zero_gain_mutes():
    x = [(32767, -32768)] * 4
    w = [(9000, -7000)] * 4
    assert apply.apply_bin(x, w, w, 0) == ((0, 0), (0, 0))


def test_weight_words_round_trip():
    w = [(1, -1), (-32768, 32767), (0x2000, 0), (-2, 3)]
    assert apply.unpack_weights(*apply.pack_weights(w)) == w


# FRAMES

def burst(start, count=2048, frame_at=(0,), lost_at=()):
    return [Word(start + (i * 20) // 8, int(i in lost_at), int(i in frame_at), i & 0xFFFF)
            for i in range(count)]


def events(rows, column):
    index = 1 + (frames.PULSES + ("locked",)).index(column)
    return [int(row.split()[0]) for row in rows if row.split()[index] == "1"]


def test_burst_frame_is_accepted_whole():
    rows, _ = frames.run(burst(10), 12000)
    assert len(events(rows, "x_valid")) == 256
    assert events(rows, "frame_start") == [11]
    assert len(events(rows, "frame_end")) == 1
    assert events(rows, "frame_cut") == []
    assert events(rows, "locked")


def test_words_before_the_first_frame_are_dropped_silently():
    words = [Word(5 + 2 * i, 0, 0, i) for i in range(10)] + burst(100)
    rows, _ = frames.run(words, 8000)
    assert events(rows, "err_long") == []
    assert events(rows, "frame_start") == [101]


def test_early_frame_is_discarded():
    words = burst(10) + burst(10 + 57999, 40)
    rows, _ = frames.run(words, 70000)
    assert events(rows, "err_early") == [10 + 57999 + 1]
    assert len(events(rows, "frame_start")) == 1


def test_frame_at_the_limit_is_accepted():
    words = burst(10) + burst(10 + 58000, 40)
    rows, _ = frames.run(words, 70000)
    assert events(rows, "err_early") == []
    assert events(rows, "frame_start") == [11, 58011]


def test_late_bin_cuts_the_frame_one_cycle_after_its_deadline():
    words = burst(10, 8 * 3 + 7)
    rows, _ = frames.run(words, 4000)
    deadline_bin_3 = 230 * 4 + 2000
    assert events(rows, "err_late") == [10 + deadline_bin_3 + 2]
    assert events(rows, "frame_cut") == events(rows, "err_late")
    assert len(events(rows, "x_valid")) == 3


def test_long_frame_words_are_flagged_each():
    words = burst(10) + [Word(6000 + 3 * i, 0, 0, i) for i in range(4)]
    rows, _ = frames.run(words, 7000)
    assert len(events(rows, "err_long")) == 4


def test_lost_word_cuts_and_keeps_completed_bins():
    rows, _ = frames.run(burst(10, lost_at=(8 * 20 + 5,)), 8000)
    assert events(rows, "err_lost") == events(rows, "frame_cut")
    assert len(events(rows, "x_valid")) == 20


def test_start_inside_a_frame_cuts_it_and_is_judged():
    spread = [Word(10 + 229 * (i // 8) + 2 * (i % 8), 0, int(i == 0), i) for i in range(8 * 254)]
    rows, _ = frames.run(spread + burst(10 + 58300, 16), 60000)
    cut = events(rows, "err_cut")
    assert len(cut) == 1
    assert events(rows, "frame_start")[-1] == cut[0] + 1
    assert events(rows, "err_early") == []


def test_early_start_inside_a_frame_cuts_it_and_is_discarded():
    rows, _ = frames.run(burst(10, frame_at=(0, 300)), 8000)
    assert events(rows, "err_cut") == events(rows, "err_early")
    assert len(events(rows, "frame_start")) == 1


def test_accept_enable_low_cuts_without_error():
    rows, _ = frames.run(burst(10), 8000, enable_low=[(1000, 1100)])
    errors = [name for name in frames.PULSES if name.startswith("err") and events(rows, name)]
    assert errors == []
    assert events(rows, "frame_cut") == [1001]


def test_words_back_to_back_are_read_every_other_cycle():
    words = [Word(10, 0, int(i == 0), i) for i in range(16)]
    _, reads = frames.run(words, 100)
    assert reads == list(range(10, 42, 2))


def test_locked_falls_after_two_hops_without_a_frame():
    rows, _ = frames.run(burst(10), 130000)
    changes = [int(row.split()[0]) for row in rows if row.split()[11] == "0" and events([row], "locked") == []]
    assert events(rows, "locked")
    assert changes[-1] == 10 + frames.LOCK_LIMIT
