# -----------------------------------------------------------------------------
# capture.py : sample time base and capture ring addressing
# -----------------------------------------------------------------------------

RING       = 2048
INDEX_MASK = 0xFFFFFFFF
SINCE_MAX  = 0xFFFFFF
PAIR_LIMIT = 64
COUNT_MAX  = 0xFFFF
H          = 0
V          = 1


def ring_address(index):
    """Return (bank, word) of continuous sample index `index` in the ring."""
    position = index % RING
    return position & 3, position >> 2


def pair_limit(frame_len):
    """Samples that the stream marked first may have written, its mark
    included, for the other stream's mark to count as the same frame's."""
    if frame_len == 0:
        return PAIR_LIMIT
    return min(PAIR_LIMIT, (frame_len - 1) // 2)


def bank_word(sample):
    """Return the 32-bit bank word of a 24-bit port sample {I12, Q12}."""
    return sample & 0xFFFFFF


class TimeBase:
    """Time base of the two sample streams, in the order the core reads them.

    Samples are 24-bit port words {I[11:0], Q[11:0]} as Python ints. Feed each
    sample that leaves a sample FIFO with `sample()`, in stream order. Where
    an H and a V sample are read in the same clk_core cycle, feed the H sample
    first: the hardware applies the H sample's effect on the shared state
    before it looks at the V sample, so that order is exact.

    Rules (the specification's time base):

    - A stream is armed at its first frame mark after a loss, and its mark
      sample gets index 0. Samples of a stream that is not armed are dropped.
    - While the time base is not valid, every later mark of an armed stream
      gives its mark sample index 0 again (and the frame count 0, on H), so
      that both streams count from the marks of one frame.
    - When the second stream arms, the first must have written at most
      pair_limit(frame_len) samples since its own latest mark, else the
      first stream is disarmed and waits for its next mark (the two marks
      belonged to different frames). The limit is below half a frame, so a
      mark missed on one stream cannot pair with the other stream's next
      mark.
    - The time base is valid while both streams are armed. The frame count
      is 0 at the H mark of the frame at which it became valid and steps at
      every later H mark; frame_base is the continuous index of the last H
      mark.
    - With frame_len nonzero, a mark whose distance from the stream's
      previous mark differs from frame_len loses the time base, and the
      mark sample is dropped. The distance counter saturates at 2^24 - 1.
    - A sample that arrives after `gap` samples of its stream were dropped by
      a full FIFO adds `gap` to the overflow count, loses the time base and
      is itself dropped.
    - `lose()` stands for a reset of either domain's logic or CTRL.enable
      cleared. time_lost pulses only when a valid time base is lost.
    """

    def __init__(self, frame_len=0):
        self.frame_len = frame_len
        self.overflow  = 0
        self.lost      = 0
        self.reset()

    def reset(self):
        self.armed       = [False, False]
        self.wr_index    = [0, 0]
        self.since       = [0, 0]
        self.frame_count = 0
        self.frame_base  = 0
        self.time_valid  = False

    def lose(self):
        pulse = self.time_valid
        self.armed      = [False, False]
        self.time_valid = False
        if pulse:
            self.lost += 1
        return pulse

    def clear_counters(self):
        self.overflow = 0

    def sample(self, pol, word, frame, gap=0):
        """Return the continuous index the sample is written at, or None."""
        if gap:
            self.overflow = min(COUNT_MAX, self.overflow + gap)
            self.lose()
            return None

        other = 1 - pol
        if not self.armed[pol]:
            if not frame:
                return None
            if self.armed[other] and self.since[other] > pair_limit(self.frame_len):
                self.armed[other] = False
            self.armed[pol]    = True
            self.wr_index[pol] = 0
            self.since[pol]    = 0
            if pol == H:
                self.frame_count = 0
                self.frame_base  = 0
            self.time_valid = self.armed[H] and self.armed[V]
        elif frame:
            if self.frame_len and self.since[pol] != self.frame_len:
                self.lose()
                return None
            if not self.time_valid:
                self.wr_index[pol] = 0
                if pol == H:
                    self.frame_count = 0
                    self.frame_base  = 0
            elif pol == H:
                self.frame_count = (self.frame_count + 1) & 3
                self.frame_base  = self.wr_index[H]
            self.since[pol] = 0

        index = self.wr_index[pol]
        self.wr_index[pol] = (index + 1) & INDEX_MASK
        self.since[pol]    = min(SINCE_MAX, self.since[pol] + 1)
        return index

    def writes(self, events):
        """Run (pol, word, frame, gap) events; return the writes per polarization.

        Each write is (index, bank, word, data) with data the 32-bit bank word.
        """
        result = ([], [])
        for pol, word, frame, gap in events:
            index = self.sample(pol, word, frame, gap)
            if index is not None:
                bank, address = ring_address(index)
                result[pol].append((index, bank, address, bank_word(word)))
        return result
