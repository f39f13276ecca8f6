import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import palmchat_bf as chip_model  # noqa: E402

BINS = chip_model.BINS
SOLVING = {"enable": 1, "steer_valid": 1, "gate_threshold": 0xFFFF,
           "load_abs": 43, "load_rel_shift": 10, "dhrd_floor": 0x0800}
ZERO_STEERING = ([[(0, 0)] * 3] * BINS, [[(0, 0)] * 3] * BINS)


def noise_frame(seed, scale=8000):
    rng = random.Random(seed)
    return [[(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)]
            for _ in range(BINS)]


def values(words):
    return [chip_model.to_signed(word) for _, word in words]


# ORDERING

def test_first_frame_is_pass_through():
    x = noise_frame(1)
    words = chip_model.Chip().frame(x, {"enable": 1})
    expected = [part for k in range(BINS) for part in (x[k][0] + x[k][2])]
    assert values(words) == expected
    assert [flag for flag, _ in words] == [1] + [0] * (4 * BINS - 1)


def test_disabled_frame_gives_nothing_and_changes_nothing():
    chip = chip_model.Chip()
    before = chip.state()
    assert chip.frame(noise_frame(2), {"enable": 0}) == []
    assert chip.state() == before


def test_weights_change_only_after_the_frame_that_solved_them():
    chip = chip_model.Chip()
    chip.load_steering(*ZERO_STEERING)
    x = noise_frame(3)
    first = chip.frame(x, SOLVING)
    assert values(first) == [part for k in range(BINS) for part in (x[k][0] + x[k][2])]
    assert chip.w_left[0] != chip_model.PASS_LEFT
    second = chip.frame(x, SOLVING)
    assert values(second) != values(first)


def test_no_weights_without_the_steering_mark():
    chip = chip_model.Chip()
    for seed in range(3):
        chip.frame(noise_frame(seed), dict(SOLVING, steer_valid=0))
    assert chip.w_left == [chip_model.PASS_LEFT] * BINS
    assert chip.w_right == [chip_model.PASS_RIGHT] * BINS


def test_cut_frame_keeps_the_other_bins():
    chip = chip_model.Chip()
    chip.load_steering(*ZERO_STEERING)
    chip.frame(noise_frame(4), SOLVING)
    before = chip.state()
    words = chip.frame(noise_frame(5), SOLVING, bins=100)
    after = chip.state()
    assert len(words) == 4 * 100
    for key in ("r_y", "r_n", "w_left", "w_right", "gain", "gate"):
        assert after[key][100:] == before[key][100:]
    for key in ("r_y", "r_n", "w_left", "w_right", "gain"):
        assert after[key][:100] != before[key][:100]


def test_reset_restores_the_memory_init_contents():
    chip = chip_model.Chip()
    chip.load_steering(*ZERO_STEERING)
    chip.frame(noise_frame(6), SOLVING)
    chip.initialize()
    assert chip.state() == chip_model.Chip().state()


# FRAME RULES

def burst(start, count=2048, frame_at=0):
    return [(start + i, int(i == frame_at)) for i in range(count)]


def test_frames_a_hop_apart_are_accepted_whole():
    words = burst(0) + burst(25000)
    assert chip_model.accepted_frames(words) == [(256, False), (256, False)]


def test_frame_a_burst_later_is_dropped():
    words = burst(0) + burst(2100)
    assert chip_model.accepted_frames(words) == [(256, False)]


def test_short_frame_is_cut_after_its_last_bin():
    words = burst(0, 8 * 100) + burst(25000)
    assert chip_model.accepted_frames(words) == [(100, True), (256, False)]
