# -----------------------------------------------------------------------------
# top.py : whole-block model composed from the unit models
# -----------------------------------------------------------------------------

from . import aligner as aligner_model
from . import capture
from . import filter as filter_model

H = 0
V = 1

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

ID          = 0x000
VERSION     = 0x004
CTRL        = 0x008
STATUS      = 0x00C
FRAME_LEN   = 0x010
NOISE       = 0x014
CNT_PAIRS   = 0x020
CNT_ALONE   = 0x024
CNT_LATE    = 0x028
CNT_OVERRUN = 0x02C
CNT_NOTIME  = 0x030
CNT_NOTABLE = 0x034
CNT_FLUSH   = 0x038
CNT_FIFO    = 0x03C
LS_WINDOW   = 0x800

COUNT_MAX   = 0xFFFF

# A pair decided less than this many samples before a loss of the time base
# may still be queued, solved or sent when the loss comes, so its output may
# be cut or missing (interface specification, section 4.4).
IN_FLIGHT = 2600


class Ring(dict):
    """Continuous index to sample word. A sample that was never written reads
    0 and is counted, which only a cut or missing pair may rely on."""

    misses = 0

    def __missing__(self, index):
        self.misses += 1
        return 0


def saturated(value):
    return min(COUNT_MAX, value)


class Block:
    """The block in sample time, driven in the order of the bench's commands.

    `samples` is a list of (frame_h, frame_v, h_word, v_word) per stream
    position: the bench presents both streams' sample of one position in the
    same clk_smp cycle or in two consecutive ones, H first unless the
    position is in `v_first`, so the position is the bench's sample count.
    Every other call applies at the position reached by the last `run_to`.
    The solve is a function solve_pair(pair, ring_h, ring_v, ls_words, noise)
    -> 48 taps.
    """

    def __init__(self, samples, solve_pair, v_first=()):
        self.samples    = samples
        self.solve_pair = solve_pair
        self.v_first    = set(v_first)
        self.position   = 0
        self.half       = False
        self.tables     = [[0] * 512, [0] * 512]
        self.pairs      = []
        self.core_reset()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def core_reset(self):
        self.enable        = False
        self.frame_len     = 0
        self.noise         = 0
        self.active        = 0
        self.table_valid   = [False, False]
        self.time_lost     = True
        self.time          = capture.TimeBase(0)
        self.aligner       = aligner_model.Aligner(0)
        self.rings         = (Ring(), Ring())
        self.counts        = dict(pairs=0, alone=0, notable=0)
        self.flush_extra   = 0
        self.pairs_extra   = [0, 0]
        self.overrun_wide  = 0
        self.overrun_floor = 0
        self.taken         = 0
        self.epoch         = None
        self.planned_epoch = None
        for pair in self.pairs:
            if pair["decided"] > self.position - IN_FLIGHT:
                pair["cut_ok"] = True
                pair["absent_ok"] = True

    def smp_reset(self):
        self.lose()

    def expect_epoch(self, position):
        """Note the mark at which the time base must next arm."""
        self.planned_epoch = position

    def lose(self):
        was_valid = self.time.time_valid
        self.time.lose()
        self.epoch = None
        if was_valid:
            self.time_lost = True
            self.flush()

    def flush(self):
        # Decided pairs that the model hands on at once may still wait in the
        # pair queue of the hardware, where a loss flushes and counts them.
        self.aligner.time_lost()
        for pair in self.pairs:
            if pair["decided"] > self.position - IN_FLIGHT and not pair["flushed"]:
                pair["cut_ok"] = True
                pair["absent_ok"] = True
                pair["flushed"] = True
                bursts = pair["record"]["h_valid"] + pair["record"]["v_valid"]
                self.flush_extra += bursts
                if not pair["dropped"]:
                    self.pairs_extra[0 if bursts == 2 else 1] += 1
        self.rings = (Ring(), Ring())

    # -------------------------------------------------------------------------
    # Samples
    # -------------------------------------------------------------------------

    def run_to(self, position, half=False):
        """Run the streams up to `position`, and with `half` also the first
        sample of `position` in the order of presentation."""
        while self.position < position:
            self.present(2)
        if half and not self.half:
            self.present(1)

    def present(self, count):
        frame_h, frame_v, h_word, v_word = self.samples[self.position]
        order = [(H, h_word, frame_h), (V, v_word, frame_v)]
        if self.position in self.v_first:
            order.reverse()
        if self.half:
            order = order[1:]
        self.half = count == 1
        for pol, word, frame in order[:count]:
            if not self.enable:
                continue
            lost = self.time.lost
            index = self.time.sample(pol, word, frame)
            if index is not None:
                self.rings[pol][index] = word
            if self.time.lost != lost:
                self.time_lost = True
                self.epoch = None
                self.flush()
        if not self.half:
            self.position += 1
            self.settle()

    def settle(self):
        """Time-base and aligner state once a position is complete."""
        if self.enable:
            if self.time.time_valid and self.epoch is None:
                self.epoch = self.position - 1
                if self.planned_epoch is not None and self.planned_epoch != self.epoch:
                    raise ValueError(f"time base armed at {self.epoch}, planned {self.planned_epoch}")
            if self.time.time_valid:
                self.aligner.advance(self.time.wr_index[H])
                self.collect()

    # -------------------------------------------------------------------------
    # Descriptors and decisions
    # -------------------------------------------------------------------------

    def descriptor(self, pol, word):
        self.aligner.frame_len = self.frame_len
        self.aligner.set_time(self.time.time_valid, self.time.frame_count, self.time.frame_base)
        outcome = self.aligner.push(pol, word, self.time.wr_index[H])
        self.collect()
        return outcome

    def collect(self):
        # A pair takes NOISE and the active table at its decision. The solve
        # takes them when it starts the pair, which is later only while the
        # pair waits in the pair queue, so a case writes NOISE or swaps a
        # table only when no decided pair waits there.
        taken = self.aligner.taken
        while self.taken < len(taken):
            record = taken[self.taken]
            self.taken += 1
            valid = self.table_valid[self.active]
            pair = dict(record=record, decided=self.position, rings=self.rings,
                        table=list(self.tables[self.active]), noise=self.noise,
                        dropped=not valid, cut_ok=False, absent_ok=False, flushed=False)
            bursts = record["h_valid"] + record["v_valid"]
            if not valid:
                self.counts["notable"] = saturated(self.counts["notable"] + bursts)
            elif bursts == 2:
                self.counts["pairs"] = saturated(self.counts["pairs"] + 1)
            else:
                self.counts["alone"] = saturated(self.counts["alone"] + 1)
            self.pairs.append(pair)

    def allow_cut(self, count, low, high):
        """Let the last `count` decided pairs be cut by a stall on sym_ready, and
        CNT_OVERRUN rise by `low` to `high`."""
        for pair in self.pairs[-count:]:
            pair["cut_ok"] = True
        self.overrun_floor += low
        self.overrun_wide += high - low

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def write(self, address, value):
        if address == CTRL:
            enable = bool(value & 1)
            if self.enable and not enable:
                self.lose()
            self.enable = enable
            if value & 0x100:
                self.active = 1 - self.active
                self.table_valid[self.active] = True
            if value & 0x200:
                self.clear()
        elif address == STATUS:
            if value & 0x200:
                self.time_lost = False
        elif address == FRAME_LEN:
            self.frame_len = value & 0xFFFFFF
            self.time.frame_len = self.frame_len
        elif address == NOISE:
            self.noise = value & 0xFFFFFF
        elif address >= LS_WINDOW:
            self.tables[1 - self.active][(address >> 2) & 0x1FF] = value & 0xFFFFFFFF

    def clear(self):
        self.aligner.clear_counters()
        self.time.clear_counters()
        self.counts        = dict(pairs=0, alone=0, notable=0)
        self.flush_extra   = 0
        self.pairs_extra   = [0, 0]
        self.overrun_wide  = 0
        self.overrun_floor = 0

    def status(self):
        return (int(self.time.time_valid)
                | int(self.table_valid[self.active]) << 1
                | self.active << 2
                | int(self.time_lost) << 9)

    def counters(self):
        """Each counter as (low, high): the range that the hardware may show."""
        aligner = self.aligner.counters
        pairs_low = max(0, self.counts["pairs"] - self.pairs_extra[0])
        alone_low = max(0, self.counts["alone"] - self.pairs_extra[1])
        return {
            CNT_PAIRS:   (pairs_low, self.counts["pairs"]),
            CNT_ALONE:   (alone_low, self.counts["alone"]),
            CNT_LATE:    (aligner["late"], aligner["late"]),
            CNT_OVERRUN: (saturated(aligner["overrun"] + self.overrun_floor),
                          saturated(aligner["overrun"] + self.overrun_floor + self.overrun_wide)),
            CNT_NOTIME:  (saturated(aligner["notime"] + aligner["badframe"]),) * 2,
            CNT_NOTABLE: (self.counts["notable"], self.counts["notable"]),
            CNT_FLUSH:   (aligner["flush"], saturated(aligner["flush"] + self.flush_extra)),
            CNT_FIFO:    (self.time.overflow, self.time.overflow),
        }

    # -------------------------------------------------------------------------
    # Expected output
    # -------------------------------------------------------------------------

    def expected(self):
        """Pairs in decision order, each dict(record, beats, cut_ok, absent_ok)."""
        result = []
        for pair in self.pairs:
            if pair["dropped"]:
                continue
            record = pair["record"]
            if "beats" not in pair:
                ring_h, ring_v = pair["rings"]
                misses = ring_h.misses + ring_v.misses
                pair["taps"] = self.solve_pair(record, ring_h, ring_v, pair["table"], pair["noise"])
                pair["beats"] = filter_model.filter_pair(record, pair["taps"], ring_h, ring_v)
                if ring_h.misses + ring_v.misses != misses and not pair["cut_ok"]:
                    raise ValueError(f"pair {record} reads samples that were never written")
            result.append(dict(record=record, beats=pair["beats"], taps=pair["taps"],
                               cut_ok=pair["cut_ok"], absent_ok=pair["absent_ok"]))
        return result
