from collections import deque, namedtuple

EARLY_LIMIT = 58000                    # least spacing of accepted frame starts
LOCK_LIMIT = 117500                    # locked falls this long after the last accepted start
DEADLINE_FIRST = 2230                  # bin 0 complete by 230 + 2000 cycles
DEADLINE_STEP = 230
ELAPSED_MAX = (1 << 17) - 1
BINS = 256
WORDS_PER_BIN = 8

DISCARD = 0
IDLE = 1
FRAME = 2

Word = namedtuple("Word", "arrival lost frame data")

PULSES = ("word_valid", "x_valid", "frame_start", "frame_end", "frame_cut",
          "err_early", "err_cut", "err_long", "err_late", "err_lost")


def in_ranges(cycle, ranges):
    return any(start <= cycle < end for start, end in ranges)


class FrameInput:
    """Cycle model of frame_input. Cycle n is the clock period that ends with rising edge n + 1."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.mode = DISCARD
        self.pending = False
        self.read_block = 1
        self.elapsed = ELAPSED_MAX
        self.deadline = 0
        self.bin = 0
        self.index = 0
        self.locked = False
        self.start_data = 0
        self.x_vector = [0] * WORDS_PER_BIN
        self.outputs = self.idle_outputs()

    def idle_outputs(self):
        out = {name: 0 for name in PULSES}
        out.update(word_bin=0, word_index=0, word_data=0, x_bin=0, x_vector=0, locked=int(self.locked))
        return out

    def step(self, head, enable):
        """Advance one cycle. head is the word at the FIFO head or None. Return True if it is read."""
        in_frame = self.mode == FRAME
        overdue = in_frame and self.elapsed > self.deadline
        take = head is not None and self.read_block == 0 and not overdue and not self.pending
        judge = take and enable

        start_seen = judge and head.frame
        early = self.elapsed < EARLY_LIMIT
        start_ok = start_seen and not early
        cut_frame = start_seen and in_frame
        cut_lost = judge and head.lost and in_frame
        data_word = judge and not head.frame and in_frame and not head.lost
        long_word = judge and not head.frame and self.mode == IDLE
        bin_done = data_word and self.index == WORDS_PER_BIN - 1
        frame_done = bin_done and self.bin == BINS - 1
        cut_enable = not enable and in_frame and not self.pending
        cut_late = enable and overdue
        cut = cut_frame or cut_lost or cut_enable or cut_late
        deferred = start_ok and in_frame
        start_emit = (start_ok and not in_frame) or (self.pending and enable)

        # OUTPUTS OF THE NEXT CYCLE
        out = {name: 0 for name in PULSES}
        out.update(word_bin=0, word_index=0, word_data=0, x_bin=0, x_vector=0)
        if data_word:
            self.x_vector[self.index] = head.data
            out.update(word_valid=1, word_bin=self.bin, word_index=self.index, word_data=head.data)
        if start_ok:
            self.x_vector[0] = head.data
            self.start_data = head.data
        if start_emit:
            out.update(word_valid=1, frame_start=1, word_data=self.start_data)
        if bin_done:
            out.update(x_valid=1, x_bin=self.bin,
                       x_vector=sum(word << (16 * i) for i, word in enumerate(self.x_vector)))
        out["frame_end"] = int(frame_done or cut)
        out["frame_cut"] = int(cut)
        out["err_early"] = int(start_seen and early)
        out["err_cut"] = int(cut_frame)
        out["err_lost"] = int(cut_lost)
        out["err_late"] = int(cut_late)
        out["err_long"] = int(long_word)
        any_error = any(out[name] for name in ("err_early", "err_cut", "err_lost", "err_late", "err_long"))

        # STATE
        if not enable:
            self.mode = DISCARD
        elif start_ok:
            self.mode = FRAME
        elif cut or start_seen:
            self.mode = DISCARD
        elif frame_done:
            self.mode = IDLE

        elapsed_next = 1 if start_ok else min(self.elapsed + 1, ELAPSED_MAX)
        self.locked = (self.locked or frame_done) and not any_error and enable and elapsed_next < LOCK_LIMIT
        self.elapsed = elapsed_next
        out["locked"] = int(self.locked)

        if take:
            self.read_block = 2 if deferred else 1
        elif self.read_block:
            self.read_block -= 1
        self.pending = deferred

        if start_ok:
            self.index = 1
            self.bin = 0
            self.deadline = DEADLINE_FIRST
        elif data_word:
            self.index = (self.index + 1) % WORDS_PER_BIN
            if bin_done:
                self.bin = (self.bin + 1) % BINS
                self.deadline += DEADLINE_STEP

        self.outputs = out
        return take


def format_row(cycle, out):
    flags = " ".join(str(out[name]) for name in PULSES + ("locked",))
    return (f"{cycle} {flags} {out['word_bin']} {out['word_index']} {out['word_data']:04x} "
            f"{out['x_bin']} {out['x_vector']:032x}")


def run(words, cycles, enable_low=(), resets=()):
    """Return the trace rows of frame_input for words sorted by arrival cycle.

    enable_low and resets are half-open cycle ranges. A row is written for every
    cycle in which a pulse is high or locked has changed.
    """
    model = FrameInput()
    queue = deque(words)
    rows = []
    reads = []
    locked = 0
    for cycle in range(cycles):
        if in_ranges(cycle, resets):
            model.reset()
        else:
            head = queue[0] if queue and queue[0].arrival <= cycle else None
            if model.step(head, not in_ranges(cycle, enable_low)):
                reads.append(cycle)
                queue.popleft()
        out = model.outputs
        if any(out[name] for name in PULSES) or out["locked"] != locked:
            rows.append(format_row(cycle + 1, out))
        locked = out["locked"]
    return rows, reads
