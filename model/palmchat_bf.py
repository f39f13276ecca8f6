import copy
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frames  # noqa: E402
from apply import apply_bin  # noqa: E402
from coherence import gain_for_bin  # noqa: E402
from covariance import update_bin  # noqa: E402
from solver import solve_bin  # noqa: E402

BINS = 256
MICS = 4
WORDS_PER_BIN = 2 * MICS

# MEMORY_INIT CONTENTS
PASS_LEFT = [(0x2000, 0), (0, 0), (0, 0), (0, 0)]
PASS_RIGHT = [(0, 0), (0, 0), (0x2000, 0), (0, 0)]
UNITY_GAIN = 0x4000
ZERO_COVARIANCE = ([0] * 16, 0)

# Configuration in force at a frame start, completed from the register reset
# values. The unit models read their keys with or without the cfg_ prefix.
CONFIG_DEFAULTS = {
    "enable": 0,
    "steer_valid": 0,
    "alpha_y_shift": 4,
    "alpha_n_shift": 6,
    "load_rel_shift": 6,
    "load_abs": 0x0100,
    "dhrd_floor": 0x0010,
    "gain_min": 0x1000,
    "gate_threshold": 0x8000,
}


def unit_config(cfg):
    settings = dict(CONFIG_DEFAULTS)
    settings.update(cfg)
    settings.update({"cfg_" + key: value for key, value in list(settings.items())})
    return settings


def to_word(value):
    return value & 0xFFFF


def to_signed(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def frame_words(x):
    """Flatten one frame (bins x 4 complex) into rx word order."""
    words = []
    for sample in x:
        for re, im in sample:
            words.append(to_word(re))
            words.append(to_word(im))
    return words


def words_frame(words):
    """Inverse of frame_words for complete bins."""
    x = []
    for base in range(0, len(words) - WORDS_PER_BIN + 1, WORDS_PER_BIN):
        x.append([(to_signed(words[base + 2 * m]), to_signed(words[base + 2 * m + 1]))
                  for m in range(MICS)])
    return x


# HOST TIMING
CORE_NS = 8.510
RX_NS = 20.0
FIFO_CYCLES = 4          # a written word is read within four core cycles


def accepted_frames(words):
    """Run the frame rules over west-port words given as (rx_cycle, rx_frame).

    Returns one entry per accepted frame: the number of bins it completed and
    whether it was cut.
    """
    arrivals = deque(frames.Word(int(cycle * RX_NS / CORE_NS) + FIFO_CYCLES, 0, frame, 0)
                     for cycle, frame in words)
    rule = frames.FrameInput()
    result = []
    completed = 0
    cycle = 0
    while arrivals or rule.mode == frames.FRAME:
        head = arrivals[0] if arrivals and arrivals[0].arrival <= cycle else None
        if rule.step(head, True):
            arrivals.popleft()
        out = rule.outputs
        if out["frame_start"]:
            completed = 0
        if out["x_valid"]:
            completed += 1
        if out["frame_end"]:
            result.append((completed, bool(out["frame_cut"])))
        cycle += 1
    return result


class Chip:
    """Architectural state of palmchat_bf between frames."""

    def __init__(self):
        self.power_on()

    # RESETS
    def power_on(self):
        self.steering_left = [[(0, 0)] * 3 for _ in range(BINS)]
        self.steering_right = [[(0, 0)] * 3 for _ in range(BINS)]
        self.initialize()

    def initialize(self):
        self.r_y = [copy.deepcopy(ZERO_COVARIANCE) for _ in range(BINS)]
        self.r_n = [copy.deepcopy(ZERO_COVARIANCE) for _ in range(BINS)]
        self.w_left = [list(PASS_LEFT) for _ in range(BINS)]
        self.w_right = [list(PASS_RIGHT) for _ in range(BINS)]
        self.gain = [UNITY_GAIN] * BINS
        self.gate = [1] * BINS
        self.fallbacks = 0

    def mbist(self):
        # March patterns are left behind in the steering macros. The mark is
        # cleared, so the solver never reads them before a reload.
        self.initialize()

    def load_steering(self, d_left, d_right):
        self.steering_left = [[tuple(e) for e in d] for d in d_left]
        self.steering_right = [[tuple(e) for e in d] for d in d_right]

    # ONE FRAME
    def frame(self, x, cfg, bins=BINS):
        """Process the first `bins` completed bins of frame x with cfg in force.

        Returns the tx words as (tx_frame, word) pairs.
        """
        settings = unit_config(cfg)
        if not settings["enable"]:
            return []

        # apply, update and coherence, bin by bin
        words = []
        for k in range(bins):
            z_left, z_right = apply_bin(list(x[k]), self.w_left[k], self.w_right[k], self.gain[k])
            for index, value in enumerate((z_left[0], z_left[1], z_right[0], z_right[1])):
                words.append((1 if k == 0 and index == 0 else 0, to_word(value)))

            self.r_y[k] = update_bin(self.r_y[k], x[k], settings["alpha_y_shift"])
            if self.gate[k]:
                self.r_n[k] = update_bin(self.r_n[k], x[k], settings["alpha_n_shift"])
            gain, gate_open = gain_for_bin(self.r_y[k], settings)
            self.gain[k] = gain
            self.gate[k] = 1 if gate_open else 0

        # sweep over the updated bins; nothing is written without the mark
        if settings["steer_valid"]:
            for k in range(bins):
                w_left, w_right, fallback = solve_bin(
                    self.r_n[k], self.steering_left[k], self.steering_right[k], settings)
                self.w_left[k] = [tuple(w) for w in w_left]
                self.w_right[k] = [tuple(w) for w in w_right]
                self.fallbacks += 1 if fallback else 0
        return words

    def state(self):
        return {
            "r_y": copy.deepcopy(self.r_y),
            "r_n": copy.deepcopy(self.r_n),
            "w_left": list(self.w_left),
            "w_right": list(self.w_right),
            "gain": list(self.gain),
            "gate": list(self.gate),
            "fallbacks": self.fallbacks,
        }


def run(frames, chip=None):
    """Run a sequence of frames from the start state (or a given chip).

    Each frame is a dict with 'x' (256 bins of 4 complex samples), 'cfg' and
    optionally 'bins' (completed bins of a cut frame). Returns every tx word in
    order and the state after each frame.
    """
    chip = chip or Chip()
    words = []
    states = []
    for item in frames:
        words.extend(chip.frame(item["x"], item.get("cfg", {}), item.get("bins", BINS)))
        states.append(chip.state())
    return words, states
