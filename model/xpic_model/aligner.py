# -----------------------------------------------------------------------------
# aligner.py : burst descriptor decode and pair decisions
# -----------------------------------------------------------------------------

INDEX_MASK  = 0xFFFFFFFF
RING        = 2048
DECIDE      = 896
LATE_GUARD  = 32
MARGIN      = 256
SLOTS       = 8
COUNT_MAX   = 0xFFFF
H           = 0
V           = 1


def signed32(value):
    value &= INDEX_MASK
    return value - (1 << 32) if value & 0x80000000 else value


def decode_descriptor(desc64, frame_count, frame_base, frame_len):
    """Decode a 64-bit descriptor against the time base.

    Returns a dict (start, length, id, uw, frame) with start the continuous
    sample index of the burst's first sample, or None when the frame field is
    two frames away from the frame count. Reserved bits 63:52 are ignored.
    """
    start24  = desc64 & 0xFFFFFF
    frame    = (desc64 >> 24) & 3
    uw       = (desc64 >> 26) & 3
    length   = (desc64 >> 28) & 0x3FF
    ident    = (desc64 >> 38) & 0x3FFF
    distance = (frame - frame_count) & 3
    if distance == 2:
        return None
    start = frame_base + start24
    if distance == 1:
        start += frame_len
    elif distance == 3:
        start -= frame_len
    return dict(start=start & INDEX_MASK, length=length, id=ident, uw=uw, frame=frame)


def encode_descriptor(start24, frame, uw, length, ident, reserved=0):
    return ((reserved & 0xFFF) << 52 | (ident & 0x3FFF) << 38 | (length & 0x3FF) << 28
            | (uw & 3) << 26 | (frame & 3) << 24 | (start24 & 0xFFFFFF))


def overlap(first, second):
    """Samples shared by two bursts; offsets beyond +-1023 samples give 0."""
    offset = signed32(second["start"] - first["start"])
    if offset < -1024 or offset > 1023:
        return 0
    shared = min(2 * first["length"], offset + 2 * second["length"]) - max(0, offset)
    return max(0, shared)


def pair_record(h_burst, v_burst):
    record = dict(h_valid=0, v_valid=0, h_start=0, v_start=0, h_length=0, v_length=0,
                  h_id=0, v_id=0, h_uw=0, v_uw=0)
    for prefix, burst in (("h_", h_burst), ("v_", v_burst)):
        if burst is not None:
            record[prefix + "valid"]  = 1
            record[prefix + "start"]  = burst["start"]
            record[prefix + "length"] = burst["length"]
            record[prefix + "id"]     = burst["id"]
            record[prefix + "uw"]     = burst["uw"]
    return record


class Aligner:
    """Reference model of the pair aligner, in sample time.

    Time is the H continuous write index (wr_index_h). The arrival index of a
    descriptor is wr_index_h in the clk_core cycle in which the aligner
    accepted it (desc_*_valid and desc_*_ready high). When H and V are
    accepted in the same cycle, push H first.

    Decisions:

    - Each polarization's store has SLOTS slots. A kept descriptor takes the
      lowest free slot of its polarization when it is accepted, and its slot
      is freed when its item is offered to the solve (`_load`) or dropped
      there, or at `time_lost()`. One accepted while every slot is taken
      gets the first slot freed after it.
    - Burst b is due when the H write index reaches start + DECIDE (896
      samples, 448 symbols). Due bursts are decided in order of start, then
      H before V, then lower id, then lower slot. `advance(wr_index)`
      decides every burst due at or before `wr_index`; `push` does the same
      for its arrival index first.
    - A descriptor is on time when its arrival index is below
      start + DECIDE - LATE_GUARD (start + 864). The hardware takes no
      descriptor at an H index beyond start + 887 of the earliest undecided
      burst until that burst is decided (desc_*_ready is low), so the bursts
      known to a decision are exactly those whose descriptors arrived before
      it was due. `push` raises AssertionError on a descriptor that breaks
      this.
    - b's candidate is the undecided burst of the other polarization that
      overlaps b and starts first (ties to the lower id, then the lower
      slot). b pairs with it unless another undecided burst of b's own
      polarization overlaps the candidate by more than b does; then b goes
      alone and the candidate stays undecided. With no overlapping burst b
      goes alone.
    - A late descriptor (arrival index at or beyond start + 864) is queued
      alone at once when arrival - start <= RING - MARGIN (1792), else it is
      dropped and counted as late.
    - An item that is still waiting when the solve takes the pair before it
      is dropped if, at the write index of that take, one of its bursts
      started more than 1792 samples before; each of its bursts counts as a
      queued overrun. An item that finds the output free is never dropped,
      since it is decided at 896 samples or queued late at no more than 1792.
    - Without a time base a descriptor is dropped and counted (notime); with
      frame distance 2 it is dropped and counted (badframe).
    - `time_lost()` flushes and counts every queued burst: undecided ones,
      decided ones waiting, and the one or two in the output register.

    The hardware also holds a dropped descriptor's slot for the two or three
    clk_core cycles of its decode, which this model leaves out, so slots can
    differ when a descriptor of the same polarization follows a dropped one
    that closely.

    With `ready_always` true the solve takes each item as soon as it is
    decided. Otherwise call `take(wr_index)` when the solve takes the output.
    """

    def __init__(self, frame_len=0, ready_always=True):
        self.frame_len    = frame_len
        self.ready_always = ready_always
        self.time_valid   = False
        self.frame_count  = 0
        self.frame_base   = 0
        self.undecided    = []
        self.waiting      = []
        self.output       = None
        self.taken        = []
        self.counters     = dict(late=0, notime=0, badframe=0, flush=0, overrun=0)
        self.slots        = ([None] * SLOTS, [None] * SLOTS)
        self.backlog      = ([], [])
        self.wr_index     = 0

    # time base state seen at acceptance
    def set_time(self, valid, frame_count=0, frame_base=0):
        self.time_valid  = bool(valid)
        self.frame_count = frame_count & 3
        self.frame_base  = frame_base & INDEX_MASK

    def _count(self, name, amount=1):
        self.counters[name] = min(COUNT_MAX, self.counters[name] + amount)

    def clear_counters(self):
        for name in self.counters:
            self.counters[name] = 0

    def push(self, pol, desc64, arrival_index):
        self.advance(arrival_index)
        if not self.time_valid:
            self._count("notime")
            return "notime"
        burst = decode_descriptor(desc64, self.frame_count, self.frame_base, self.frame_len)
        if burst is None:
            self._count("badframe")
            return "badframe"
        burst["pol"]     = pol
        burst["arrival"] = arrival_index & INDEX_MASK
        age = signed32(arrival_index - burst["start"])
        if age >= DECIDE - LATE_GUARD:
            if age > RING - MARGIN:
                self._count("late")
                return "late"
            self._reserve(burst)
            self._enqueue([burst], arrival_index)
            return "alone"
        for other in self.undecided:
            due = signed32(arrival_index - other["start"])
            if due >= DECIDE - 8:
                raise AssertionError("descriptor accepted while a decision was due")
        self._reserve(burst)
        self.undecided.append(burst)
        return "queued"

    # -------------------------------------------------------------------------
    # Store slots
    # -------------------------------------------------------------------------

    def _reserve(self, burst):
        slots = self.slots[burst["pol"]]
        if None in slots:
            burst["slot"] = slots.index(None)
            slots[burst["slot"]] = burst
        else:
            burst["slot"] = None
            self.backlog[burst["pol"]].append(burst)

    def _release(self, burst):
        pol = burst["pol"]
        if burst["slot"] is None:
            self.backlog[pol].remove(burst)
            return
        self.slots[pol][burst["slot"]] = None
        if self.backlog[pol]:
            self._reserve(self.backlog[pol].pop(0))

    def _slot_rank(self, burst):
        if burst["slot"] is None:
            return SLOTS + self.backlog[burst["pol"]].index(burst)
        return burst["slot"]

    # -------------------------------------------------------------------------
    # Decisions
    # -------------------------------------------------------------------------

    def _due_key(self, burst, wr_index):
        return (signed32(burst["start"] - wr_index), burst["pol"], burst["id"], self._slot_rank(burst))

    def advance(self, wr_index):
        """Decide every burst due by `wr_index`, each at its own due index."""
        self.wr_index = wr_index & INDEX_MASK
        while self.undecided:
            first = min(self.undecided, key=lambda b: self._due_key(b, wr_index))
            if signed32(wr_index - first["start"]) < DECIDE:
                break
            self._decide(first, (first["start"] + DECIDE) & INDEX_MASK)
        self._load(wr_index)

    def _decide(self, burst, wr_index):
        self.undecided.remove(burst)
        best = None
        best_overlap = 0
        for other in self.undecided:
            if other["pol"] == burst["pol"]:
                continue
            shared = overlap(burst, other)
            if shared == 0:
                continue
            key = (signed32(other["start"] - burst["start"]), other["id"], self._slot_rank(other))
            if best is None or key < best_key:
                best, best_key, best_overlap = other, key, shared
        if best is not None:
            for rival in self.undecided:
                if rival["pol"] == burst["pol"] and overlap(rival, best) > best_overlap:
                    best = None
                    break
        members = [burst]
        if best is not None:
            self.undecided.remove(best)
            members.append(best)
        self._enqueue(members, wr_index)

    def _enqueue(self, members, wr_index):
        self.waiting.append(members)
        self._load(wr_index)

    def _load(self, wr_index):
        while self.output is None and self.waiting:
            members = self.waiting.pop(0)
            for burst in members:
                self._release(burst)
            if any(signed32(wr_index - b["start"]) > RING - MARGIN for b in members):
                self._count("overrun", len(members))
                continue
            h_burst = next((b for b in members if b["pol"] == H), None)
            v_burst = next((b for b in members if b["pol"] == V), None)
            self.output = pair_record(h_burst, v_burst)
            if self.ready_always:
                self.taken.append(self.output)
                self.output = None

    def take(self, wr_index):
        if self.output is None:
            raise AssertionError("take without an output")
        self.taken.append(self.output)
        self.output = None
        self._load(wr_index)

    def time_lost(self):
        flushed = len(self.undecided) + sum(len(m) for m in self.waiting)
        if self.output is not None:
            flushed += self.output["h_valid"] + self.output["v_valid"]
        self._count("flush", flushed)
        self.undecided  = []
        self.waiting    = []
        self.output     = None
        self.slots      = ([None] * SLOTS, [None] * SLOTS)
        self.backlog    = ([], [])
        self.time_valid = False

    def pairs(self):
        return list(self.taken)
