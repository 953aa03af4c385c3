#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py : generates the top-level testbench's case files
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from xpic_model import aligner, output, solve, top  # noqa: E402
from xpic_model import filter as filter_model  # noqa: E402
from xpic_model.fixed import sample_iq  # noqa: E402
import precision_study  # noqa: E402

# -----------------------------------------------------------------------------
# Bench command words (tb/xpic_tb_pkg.sv)
# -----------------------------------------------------------------------------

OP_END        = 0x00
OP_WAIT_SMP   = 0x01
OP_DESC       = 0x02
OP_DESC_DRAIN = 0x03
OP_APB_WRITE  = 0x04
OP_APB_READ   = 0x05
OP_RESET      = 0x06
OP_SMP_RATE   = 0x07
OP_READY      = 0x08
OP_WAIT_OUT   = 0x09
OP_WAIT_CORE  = 0x0B
OP_APB_POLL   = 0x0C
OP_FIGURE     = 0x0D
OP_EXPECT_CUT = 0x0E
OP_WAIT_IDLE  = 0x0F
OP_NOTE       = 0x10
OP_APB_JOIN   = 0x11
OP_RELEASE    = 0x12
OP_WAIT_PS    = 0x13
OP_WORKLOAD   = 0x15
OP_SMP_RESUME = 0x16
OP_BURST      = 0x17
OP_BURSTS_END = 0x18
OP_CORE_LOOP  = 0x19
OP_MODEL_MISS = 0x1A
OP_LATENCY    = 0x1B
OP_HEADER     = 0xFF

# APB flags
BACKGROUND    = 0x01
AFTER_RELEASE = 0x02
BOUNDED       = 0x04
RETRY         = 0x08
SLVERR        = 0x10
NO_CHECK      = 0x20
EITHER        = 0x40

# reset domains and flags
CORE          = 0x01
SMP           = 0x02
APB           = 0x04
BLOCKING      = 0x08
ALIGN_CORE    = 0x10
ALIGN_SMP     = 0x20
ALIGN_APB     = 0x30
WITH_PREVIOUS = 0x40

# burst outcomes at the symbol port
WHOLE         = 0
ABSENT        = 1
CUT           = 2

# reset lengths in ps (interface specification, section 8.1)
MIN_LENGTH    = {CORE: 320_000, SMP: 210_000, APB: 320_000}

MASK32        = 0xFFFFFFFF
SAMPLES_MAX   = 65536
BEATS_MAX     = 16384
COMMANDS_MAX  = 16384

# -----------------------------------------------------------------------------
# Signal scenario
# -----------------------------------------------------------------------------

LEVEL_DBFS    = -12.0
LEAKAGE_DB    = -10.0
SNR_DB        = 20.0
PROFILE       = np.array([0.15, 1.0, 0.6, 0.1])

# channel of the high-SNR case in LSB, per transmitter [receive H, receive V]
HIGH_SNR_H    = np.array([[500, 100, 0, 0], [150j, 0, 0, 0]])
HIGH_SNR_V    = np.array([[150, 0, 0, 0], [500, -80j, 0, 0]])


# package that sets the lane count; --package names another copy
PACKAGE = ROOT / "rtl" / "xpic_pkg.sv"


def lanes():
    text = PACKAGE.read_text()
    return int(re.search(r"localparam int LANES\s*=\s*(\d+)", text).group(1))


def rated():
    """The rated input, 4N Msample/s per stream, as samples per clk_smp cycle
    (76.8 MHz), and one sample's period in ps."""
    return (5 * lanes(), 96), 250_000 // lanes()


def unique_words(first_seed):
    """Unique words per UW pair index: (H words, V words)."""
    return ([solve.make_uw(first_seed + 2 * u) for u in range(4)],
            [solve.make_uw(first_seed + 1 + 2 * u) for u in range(4)])


class Table:
    def __init__(self, first_seed):
        self.uw_h, self.uw_v = unique_words(first_seed)
        self.words = solve.ls_table_words(self.uw_h, self.uw_v)


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:
    """Commands, samples and model calls of one bench run, in stream positions.

    A position is the bench's count of samples sent (both streams move
    together). Commands are planned in position order; the model replays
    them after the sample streams are synthesized.
    """

    def __init__(self, name, seed, frame_len, first_mark=200):
        self.name       = name
        self.rng        = np.random.default_rng(seed)
        self.frame_len  = frame_len
        self.frame_reg  = frame_len
        self.misses     = []
        self.first_mark = first_mark
        self.items      = []
        self.pending    = []
        self.bursts     = []
        self.epoch      = None
        self.position   = 0
        self.length     = 0
        self.ident      = 1
        self.reserved   = 0
        self.split      = 0.0
        self.one_sided  = {}
        self.v_first    = set()
        self.hold       = set()
        self.hidden     = set()
        self.period_ps  = 0
        self.quiet      = []
        level           = 2048 * 10 ** (LEVEL_DBFS / 20)
        self.amplitude  = level / np.sqrt(1.0 + 10 ** (LEAKAGE_DB / 10))
        self.noise_power = level ** 2 / 10 ** (SNR_DB / 10)
        self.noise_reg  = noise_word(self.noise_power)

    # -------------------------------------------------------------------------
    # Command list
    # -------------------------------------------------------------------------

    def command(self, op, flags=0, addr=0, a=0, b=0, c=0, action=None):
        self.items.append((command_word(op, flags, addr, a, b, c), action))

    def deferred(self, build):
        """Commands built at replay from the model's state."""
        self.items.append((build, None))

    def note(self, text):
        data = text.encode()[:12].ljust(12, b" ")
        value = int.from_bytes(data, "big")
        self.command(OP_NOTE, a=value >> 64, b=value >> 32, c=value)

    def at(self, position):
        while self.pending and self.pending[0][0] <= position:
            when, pol, word = self.pending.pop(0)
            self.wait_for(when)
            self.descriptor(pol, word)
        self.wait_for(position)

    def schedule(self, events):
        self.pending = sorted(self.pending + list(events), key=lambda e: (e[0], e[1]))

    def wait_for(self, position):
        if position < self.position:
            raise ValueError(f"{self.name}: position {position} is behind {self.position}")
        self.position = position
        self.length = max(self.length, position + 1)
        self.command(OP_WAIT_SMP, a=position, action=lambda m, p=position: m.run_to(p))

    def rate(self, num, den):
        self.command(OP_SMP_RATE, a=num, b=den)

    def pause_at(self, position, v_first=False):
        """Split the samples of `position` and hold the streams after the first
        of them, until `resume`."""
        self.hold.add(position)
        if v_first:
            self.v_first.add(position)
        self.at(position)
        self.position = position
        self.command(OP_WAIT_SMP, a=position + 1, action=lambda m, p=position: m.run_to(p, half=True))

    def resume(self):
        self.command(OP_SMP_RESUME)

    def write(self, address, value, flags=0):
        self.command(OP_APB_WRITE, flags=flags, addr=address, c=value,
                     action=lambda m: m.write(address, value))

    def write_unmodelled(self, address, value, flags=0):
        self.command(OP_APB_WRITE, flags=flags, addr=address, c=value)

    def read(self, address, low, high=None, mask=MASK32, flags=0):
        self.command(OP_APB_READ, flags=flags, addr=address, a=low,
                     b=low if high is None else high, c=mask)

    def read_either(self, address, first, second, mask=MASK32, flags=0):
        self.command(OP_APB_READ, flags=flags | EITHER, addr=address, a=first, b=second, c=mask)

    def poll(self, address, value, mask, limit=2000):
        self.command(OP_APB_POLL, addr=address, a=value, b=limit, c=mask)

    def reset(self, domains, length=None, delay=0, spread=0, flags=0, model_at=None):
        if model_at is not None:
            self.model(lambda m, p=model_at: m.run_to(p))
            self.position = max(self.position, model_at)
        chosen = [domain for domain in (CORE, SMP, APB) if domains & domain]
        for domain in chosen:
            span = MIN_LENGTH[domain] if length is None else length
            action = None
            if domain == CORE:
                action = lambda m: m.core_reset()
            elif domain == SMP:
                action = lambda m: m.smp_reset()
            last = domain == chosen[-1]
            self.command(OP_RESET, flags=domain | (flags if last else flags & ~BLOCKING),
                         a=span, b=delay, c=spread, action=action)
            flags |= WITH_PREVIOUS
            delay = 0
            spread = 0

    def wait_core(self, cycles):
        self.command(OP_WAIT_CORE, a=cycles)

    def wait_ps(self, ps):
        self.command(OP_WAIT_PS, a=ps)

    def ready(self, mode, value=0):
        self.command(OP_READY, flags=mode, a=value)

    def descriptor(self, pol, word, bounded=False, blocking=False, copies=1):
        flags = pol | (2 if bounded else 0) | (4 if blocking else 0)

        def action(m):
            for _ in range(copies):
                m.descriptor(pol, word)
        self.command(OP_DESC, flags=flags, a=copies, b=word >> 32, c=word, action=action)

    def wait_all_out(self):
        self.deferred(lambda m, replay: [command_word(OP_WAIT_OUT, a=replay.beat_count())])

    def check_counters(self):
        def build(m, replay):
            words = []
            for address, (low, high) in m.counters().items():
                words.append(command_word(OP_APB_READ, addr=address, a=low, b=high, c=MASK32))
            return words
        self.deferred(build)

    def check_status(self, mask=0x20F):
        self.deferred(lambda m, replay: [command_word(OP_APB_READ, addr=top.STATUS,
                                                      a=m.status() & mask, b=m.status() & mask, c=mask)])

    def expect_cuts(self, low, high, absent_low=0, absent_high=0):
        self.command(OP_EXPECT_CUT, a=low, b=high, c=absent_low << 16 | absent_high)

    def mark_cuts(self):
        self.command(OP_EXPECT_CUT, flags=1)

    def model(self, action):
        self.items.append((None, action))

    def track(self, events, outcome=WHOLE):
        """Follow the bursts of descriptor events at the symbol port by
        polarization and id, whatever pair they leave in."""
        for _, pol, word in events:
            ident = (word >> 38) & 0x3FFF
            length = (word >> 28) & 0x3FF
            self.command(OP_BURST, flags=pol | outcome << 1, a=ident, b=length)

    def tracked_end(self):
        """Judge every followed burst."""
        self.command(OP_BURSTS_END)

    def read_zero(self, addresses):
        for address in addresses:
            self.read(address, 0)

    # -------------------------------------------------------------------------
    # Frames and time base
    # -------------------------------------------------------------------------

    def next_mark(self, position):
        if position <= self.first_mark:
            return self.first_mark
        frames = -(-(position - self.first_mark) // self.frame_len)
        return self.first_mark + frames * self.frame_len

    def arm(self, position):
        """The time base arms at the first mark at or after position."""
        self.epoch = self.next_mark(position)
        epoch = self.epoch
        self.model(lambda m: m.expect_epoch(epoch))
        return epoch

    def cont(self, position):
        return position - self.epoch

    def desc_word(self, cont_start, length, uw, ident, frame_shift=0, reserved=0):
        frame = cont_start // self.frame_len
        start = cont_start - frame * self.frame_len
        return aligner.encode_descriptor(start, (frame + frame_shift) & 3, uw, length, ident, reserved)

    # -------------------------------------------------------------------------
    # Bursts
    # -------------------------------------------------------------------------

    def burst(self, pol, cont_start, length, uw, table, ident=None, transmit=True, column=None):
        """A burst at continuous start in the current epoch; returns its descriptor.
        column: the burst's channel [receive H, receive V] in LSB, else random
        at the case's level."""
        if ident is None:
            ident = self.ident
            self.ident += 1
        if transmit:
            words = (table.uw_h if pol == 0 else table.uw_v)[uw]
            symbols = [complex(*s) for s in words]
            data = self.rng.choice([-1.0, 1.0], size=(length - len(symbols), 2))
            symbols += [complex(i, q) for i, q in data]
            scale = 1.0
            if column is None:
                scale = self.amplitude
                column = np.zeros((2, 4), complex)
                for p in range(2):
                    gain = 1.0 if p == pol else 10 ** (LEAKAGE_DB / 20)
                    taps = (self.rng.standard_normal(4) + 1j * self.rng.standard_normal(4)) * PROFILE
                    column[p] = gain * taps / np.linalg.norm(taps)
            position = self.epoch + cont_start
            self.bursts.append((position, pol, np.array(symbols[:length]), column, scale))
            self.length = max(self.length, position + 2 * length + 64)
        return self.desc_word(cont_start, length, uw, ident, reserved=self.reserved)

    # -------------------------------------------------------------------------
    # Common sequences
    # -------------------------------------------------------------------------

    def load_table(self, table, pairs=(0, 1, 2, 3), bounded=False, check=True):
        for u in pairs:
            for word in range(u * 128, u * 128 + 104):
                self.write(top.LS_WINDOW + 4 * word, table.words[word], flags=BOUNDED if bounded else 0)
        if check:
            for u in pairs:
                for word in (u * 128, u * 128 + 63, u * 128 + 96, u * 128 + 103):
                    self.read(top.LS_WINDOW + 4 * word, table.words[word])

    def swap(self, enable=True):
        self.write(top.CTRL, 0x101 if enable else 0x100)
        self.poll(top.STATUS, 0x2, 0xA)

    def bring_up(self, table, pairs=(0, 1, 2, 3), noise=None):
        self.reset(CORE | SMP | APB, length=500_000, flags=BLOCKING)
        self.wait_ps(100_000)
        self.read(top.ID, 0x58504943)
        self.read(top.VERSION, lanes() << 16 | 0x0100)
        self.read(top.STATUS, 0x200, mask=0xEFF)
        self.write(top.FRAME_LEN, self.frame_reg)
        self.write(top.NOISE, self.noise_reg if noise is None else noise)
        self.read(top.FRAME_LEN, self.frame_reg)
        self.load_table(table, pairs)
        self.swap(enable=False)
        self.write(top.STATUS, 0x200)
        self.write(top.CTRL, 0x001)
        self.arm(0)

    def finish(self):
        if self.pending:
            self.at(self.pending[-1][0])
        self.wait_all_out()
        self.command(OP_WAIT_IDLE, a=400)
        self.check_counters()
        self.check_status()

    # -------------------------------------------------------------------------
    # Samples, replay and files
    # -------------------------------------------------------------------------

    def synthesize(self):
        length = self.length + 512
        if length > SAMPLES_MAX:
            raise ValueError(f"{self.name}: {length} samples")
        sigma = np.sqrt(self.noise_power / 2)
        rx = sigma * (self.rng.standard_normal((2, length)) + 1j * self.rng.standard_normal((2, length)))
        for first, last, power in self.quiet:
            rx[:, first:last] *= np.sqrt(power / self.noise_power)
        for position, _, symbols, column, scale in self.bursts:
            wave = np.zeros(2 * len(symbols) + 4, complex)
            for p in range(2):
                wave[:] = 0
                for tau in range(4):
                    wave[tau:tau + 2 * len(symbols):2] += column[p, tau] * symbols
                end = min(length, position + len(wave))
                rx[p, position:end] += scale * wave[:end - position]
        quant_i = np.clip(np.round(rx.real), -2048, 2047).astype(np.int64)
        quant_q = np.clip(np.round(rx.imag), -2048, 2047).astype(np.int64)
        marks = {n: (1, 1) for n in range(self.first_mark, length, self.frame_len)}
        marks.update(self.one_sided)
        samples = []
        split = []
        for n in range(length):
            words = [((int(quant_i[p, n]) & 0xFFF) << 12) | (int(quant_q[p, n]) & 0xFFF) for p in range(2)]
            frame_h, frame_v = marks.get(n, (0, 0))
            samples.append((frame_h, frame_v, words[0], words[1]))
            split.append(frame_h != frame_v or n in self.hold or n in self.v_first
                         or bool(self.split and (n in marks or self.rng.random() < self.split)))
        return samples, split

    def build(self, directory):
        samples, split = self.synthesize()
        seen = [(fh and n not in self.hidden, fv, h, v) for n, (fh, fv, h, v) in enumerate(samples)]
        model = top.Block(seen, solve.solve_pair, self.v_first)
        replay = Replay(model)
        words = []
        for item, action in self.items:
            if action is not None:
                action(model)
            if item is None:
                continue
            if callable(item):
                words.extend(item(model, replay))
            else:
                words.append(item)
        words.append(command_word(OP_END))
        beats = replay.beats()
        if len(words) + 1 > COMMANDS_MAX or len(beats) > BEATS_MAX:
            raise ValueError(f"{self.name}: {len(words)} commands, {len(beats)} beats")
        header = command_word(OP_HEADER, addr=self.period_ps // 10, a=len(words) + 1, b=len(samples), c=len(beats))
        banner = f"// {self.name} : generated by tests/cases/generate.py, do not edit\n"
        write_hex(directory / f"{self.name}.cmd.hex", banner, [header] + words, 32)
        sample_words = [int(n in self.hold) << 53 | int(n in self.v_first) << 52
                        | int(fh and not fv) << 50 | int(fv and not fh) << 51 | int(split[n]) << 49
                        | int(fh or fv) << 48 | h << 24 | v
                        for n, (fh, fv, h, v) in enumerate(samples)]
        digits = 13 if max(sample_words) >> 52 == 0 else 14
        write_hex(directory / f"{self.name}.smp.hex", banner, sample_words, digits)
        write_hex(directory / f"{self.name}.exp.hex", banner, beats, 32)
        return len(words), len(samples), len(beats), replay.pairs


def noise_word(power):
    """NOISE register value of a noise power per sample in LSB squared."""
    return min((1 << solve.NOISE_W) - 1, int(round(power * 2 ** solve.NOISE_FRAC)))


def command_word(op, flags=0, addr=0, a=0, b=0, c=0):
    return (op << 120 | flags << 112 | (addr & 0xFFFF) << 96
            | (a & MASK32) << 64 | (b & MASK32) << 32 | (c & MASK32))


def write_hex(path, banner, values, digits):
    with open(path, "w") as handle:
        handle.write(banner)
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


class Replay:
    """Expected beats of the pairs decided so far, built on demand."""

    def __init__(self, model):
        self.model = model
        self.done  = []
        self.pairs = 0

    def beat_count(self):
        return len(self.beats())

    def beats(self):
        result = []
        expected = self.model.expected()
        self.pairs = len(expected)
        for pair in expected:
            count = len(pair["beats"])
            for k, beat in enumerate(pair["beats"]):
                flags = (int(pair["cut_ok"]) << 3 | int(pair["absent_ok"]) << 2
                         | int(k == 0) << 1 | int(k == count - 1))
                result.append(flags << 124 | output.beat_word(beat))
        return result


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def pair_events(case, table, plans, lead=1300):
    """Descriptors (position, pol, word) of bursts given as (pol, cont start, length, uw)."""
    events = []
    for pol, start, length, uw in plans:
        word = case.burst(pol, start, length, uw, table)
        events.append((case.epoch + start - lead, pol, word))
    return sorted(events, key=lambda e: (e[0], e[1]))


def paired_plan(case, table, first, count, spacing=1024, lead=1300, offset=0, uws=(0, 1)):
    plans = []
    for k in range(count):
        start = first + k * spacing
        uw = uws[k % len(uws)]
        plans.append((0, start, 512, uw))
        plans.append((1, start + offset, 512, uw))
    return pair_events(case, table, plans, lead)


def send(case, events):
    case.schedule(events)


def decided(case, cont_start):
    """Stream position a little after a burst's decision."""
    return case.epoch + cont_start + 896 + 16


def core_bring_up(case, table, pairs=(0, 1), swap=True):
    """Interface specification, section 7, after rst_core_n alone."""
    case.wait_ps(100_000)
    case.write(top.FRAME_LEN, case.frame_len)
    case.write(top.NOISE, case.noise_reg)
    case.read(top.STATUS, 0x200, mask=0x20F)
    if swap:
        case.load_table(table, pairs, check=False)
        case.swap(enable=False)
    case.write(top.CTRL, 0x001)


def case_workload():
    case = Case("workload", 101, frame_len=8192)
    table = Table(1)
    case.note("workload")
    case.bring_up(table, pairs=(0, 1))
    events = paired_plan(case, table, first=1536, count=11, uws=(0, 1))
    case.command(OP_FIGURE)
    case.command(OP_WORKLOAD, a=1024, b=25400)
    send(case, events)
    case.at(case.length + 2600)
    case.wait_all_out()
    case.command(OP_FIGURE, flags=1)
    case.finish()
    return case


def case_reset_alone():
    case = Case("reset_alone", 202, frame_len=4096)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table, pairs=(0, 1))
    case.rate(*rated()[0])

    # rst_apb_n alone in mid-traffic: no symbol may change
    case.note("apb reset")
    send(case, paired_plan(case, table, first=1536, count=5))
    case.at(decided(case, 1536) + 1000)
    case.reset(APB, length=1_000_000, flags=ALIGN_APB)
    case.read(top.ID, 0x58504943, flags=AFTER_RELEASE)
    case.read(top.NOISE, case.noise_reg)
    case.read(top.FRAME_LEN, case.frame_len)
    case.at(decided(case, 3584) - 400)
    case.check_counters()

    # rst_smp_n alone in mid-traffic: cut, flush, time base lost until a mark
    case.note("smp reset")
    case.at(decided(case, 4608) + 100)
    case.mark_cuts()
    case.reset(SMP, length=2_000_000, flags=ALIGN_SMP)
    case.wait_ps(1_000_000)
    case.read(top.STATUS, 0x300, mask=0x301)
    case.command(OP_RELEASE, flags=SMP)
    case.descriptor(0, case.desc_word(6656, 512, 0, 0x3001))
    case.read(top.ID, 0x58504943)
    case.command(OP_DESC_DRAIN)
    case.read(top.STATUS, 0x200, mask=0x301)
    epoch = case.arm(case.position + 200)
    case.at(epoch + 100)
    case.poll(top.STATUS, 0x1, 0x1)
    case.write(top.STATUS, 0x200)
    case.wait_all_out()
    case.expect_cuts(1, 4, 0, 2)
    case.check_counters()
    send(case, paired_plan(case, table, first=1536, count=4))

    # rst_core_n alone in mid-traffic: port quiet, registers and tables reset
    case.note("core reset")
    case.at(decided(case, 4608) + 100)
    case.reset(CORE, length=1_000_000, flags=ALIGN_CORE)
    case.read(top.ID, 0, flags=SLVERR)
    case.descriptor(1, case.desc_word(4608, 512, 0, 0x3002))
    case.command(OP_RELEASE, flags=CORE)
    case.read(top.ID, 0x58504943, flags=RETRY)
    case.command(OP_DESC_DRAIN)
    core_bring_up(case, table, swap=False)
    epoch = case.arm(case.position + 200)
    case.at(epoch + 100)
    case.poll(top.STATUS, 0x1, 0x1)
    send(case, paired_plan(case, table, first=1536, count=1))
    send(case, pair_events(case, table, [(0, 2600, 512, 1)]))
    case.at(decided(case, 2600) + 200)
    case.read(top.STATUS, 0x201, mask=0x20F)
    case.load_table(table, (0, 1), check=False)
    case.swap()
    send(case, paired_plan(case, table, first=5120, count=3))

    # CTRL.enable cleared in mid-traffic: the time base is lost as by a reset
    case.note("enable off")
    case.at(decided(case, 6144) + 100)
    case.mark_cuts()
    case.write(top.CTRL, 0x000)
    case.read(top.STATUS, 0x200, mask=0x201)
    case.write(top.CTRL, 0x001)
    epoch = case.arm(case.position + 200)
    case.at(epoch + 100)
    case.poll(top.STATUS, 0x1, 0x1)
    case.write(top.STATUS, 0x200)
    case.wait_all_out()
    case.expect_cuts(1, 4, 0, 2)

    case.at(case.length + 2600)
    case.finish()
    return case


def case_time_base():
    case = Case("time_base", 707, frame_len=4096)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table, pairs=(0, 1))
    case.rate(*rated()[0])
    send(case, paired_plan(case, table, first=1536, count=1))

    # a frame mark at the wrong distance loses the time base, and the next
    # mark starts it again
    case.note("frame check")
    mark = case.next_mark(case.position + 3000)
    case.at(mark - 400)
    case.read(top.STATUS, 0x001, mask=0x201)
    case.write(top.FRAME_LEN, case.frame_len + 64)
    case.at(mark + 400)
    case.read(top.STATUS, 0x200, mask=0x201)
    case.write(top.FRAME_LEN, case.frame_len)
    case.write(top.STATUS, 0x200)
    epoch = case.arm(mark + 1)
    case.at(epoch + 100)
    case.read(top.STATUS, 0x001, mask=0x201)
    send(case, paired_plan(case, table, first=1536, count=1))

    # marks of two frames: H marked alone and V alone 1,000 samples later, so
    # H is dropped again and both start together at the next mark
    case.note("mark skew")
    case.at(decided(case, 1536) + 1500)
    case.write(top.CTRL, 0x000)
    case.write(top.CTRL, 0x001)
    first = case.next_mark(case.position + 50)
    case.one_sided[first] = (1, 0)
    case.one_sided[first + 1000] = (0, 1)
    epoch = case.arm(first + 1)
    case.at(first + 1100)
    case.read(top.STATUS, 0x000, mask=0x001)
    case.at(epoch + 100)
    case.read(top.STATUS, 0x001, mask=0x001)
    send(case, paired_plan(case, table, first=1536, count=1))

    # the first mark of a frame missed because the capture opens between the
    # two streams' marks: V first and the next frame's V mark a cycle ahead
    # of its H mark, then H first and the next frame's marks together
    case.note("missed V mark")
    case.at(decided(case, 1536) + 1500)
    case.wait_all_out()
    missed_mark(case, table, first=1, next_v_first=True)
    case.note("missed H mark")
    case.at(decided(case, 1536) + 1500)
    case.wait_all_out()
    missed_mark(case, table, first=0, next_v_first=False)
    case.at(case.length + 2600)
    case.finish()
    return case


def missed_mark(case, table, first, next_v_first):
    """Present both marks of a frame in two cycles, the polarization `first`
    first, and open the capture between them, so that only the second mark is
    taken. The time base must start at the next frame, with both streams
    counting from its marks, and carry a pair."""
    case.write(top.CTRL, 0x000)
    mark = case.next_mark(case.position + 300)
    case.pause_at(mark, v_first=first == 1)
    case.write(top.CTRL, 0x001)
    case.wait_ps(1_000_000)
    case.read(top.STATUS, 0x000, mask=0x001)
    case.resume()
    if next_v_first:
        case.v_first.add(mark + case.frame_len)
    epoch = case.arm(mark + case.frame_len)
    case.at(mark + 200)
    case.read(top.STATUS, 0x000, mask=0x001)
    case.at(epoch + 100)
    case.read(top.STATUS, 0x001, mask=0x001)
    case.write(top.STATUS, 0x200)
    send(case, paired_plan(case, table, first=1536, count=1))

    # A stream that counts from the wrong frame shows here: H makes the
    # descriptors late, and V leaves its samples overwritten.
    case.at(decided(case, 1536) + 400)
    case.deferred(lambda m, replay: [command_word(OP_APB_READ, addr=address, a=m.counters()[address][0],
                                                  b=m.counters()[address][1], c=MASK32)
                                     for address in (top.CNT_LATE, top.CNT_OVERRUN)])


def case_missed_mark(first):
    """A missed first mark: after V first, the next frame's marks come
    together, and after H first, the next frame's V mark comes a cycle ahead
    of its H mark. On the RTL of commit 020ecd9 the stream that armed first
    kept counting from the missed frame, so its index led the other stream's
    by FRAME_LEN, and both cases failed. They pass from commit 791ffb6 on
    (design review, IM-10)."""
    name = "missed_v_mark" if first == 1 else "missed_h_mark"
    case = Case(name, 808 + first, frame_len=4096)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table, pairs=(0, 1))
    case.rate(*rated()[0])
    send(case, paired_plan(case, table, first=1536, count=1))
    case.note(name.replace("_", " "))
    case.at(decided(case, 1536) + 1500)
    case.wait_all_out()
    missed_mark(case, table, first=first, next_v_first=first == 0)
    case.at(case.length + 2600)
    case.finish()
    return case


def short_frame_events(case, table, plans, lead=1300):
    """As pair_events, with each start counted from the frame in which its
    descriptor is sent, because frames are far shorter than the lead."""
    events = []
    for pol, start, length, uw in plans:
        ident = case.ident
        case.ident += 1
        case.burst(pol, start, length, uw, table, ident=ident)
        frame = (start - lead) // case.frame_len
        word = aligner.encode_descriptor(start - frame * case.frame_len, frame & 3, uw, length, ident)
        events.append((case.epoch + start - lead, pol, word))
    return sorted(events, key=lambda e: (e[0], e[1]))


def case_short_frames():
    """Frames of 64 samples. A pair in normal operation, then both marks of a
    frame presented in two cycles, V first, with the capture opening between
    them, and the next frame's V mark again a cycle ahead of its H mark. H has
    then written 64 samples since its mark, and the time base must start at
    the next frame (specification, section 8). The case was written while the
    capture and the model paired marks up to a fixed 64 samples apart, so the
    model is not shown the H mark of the frame whose V mark was missed, and
    its outputs are those of the specification. The capture of commit e7265ba
    fails the second pair from beat 513. The case passes from commit 76ce18f
    on, where the pairing limit follows FRAME_LEN."""
    case = Case("short_frames", 909, frame_len=64)
    table = Table(1)
    plan = [(0, 1536, 512, 0), (1, 1536, 512, 0)]
    case.note("bring-up")
    case.bring_up(table, pairs=(0, 1))
    case.rate(*rated()[0])
    send(case, short_frame_events(case, table, plan))

    case.note("listed miss")
    case.note("missed V mark")
    case.at(decided(case, 1536) + 1500)
    case.wait_all_out()
    case.write(top.CTRL, 0x000)
    mark = case.next_mark(case.position + 300)
    case.pause_at(mark, v_first=True)
    case.write(top.CTRL, 0x001)
    case.wait_ps(1_000_000)
    case.read(top.STATUS, 0x000, mask=0x001)
    case.resume()
    case.v_first.add(mark + case.frame_len)
    case.hidden.add(mark)
    epoch = case.arm(mark + case.frame_len)
    case.at(epoch + 100)
    case.read(top.STATUS, 0x001, mask=0x001)
    case.write(top.STATUS, 0x200)
    send(case, short_frame_events(case, table, plan))
    case.at(case.length + 2600)
    case.finish()
    return case


def case_mark_limit():
    """H marked alone and V alone 64 samples later, in frames of 2048 where
    the pairing limit is 64. H has then written 65 samples when V's mark is
    read, so the two marks must not pair, and the time base starts at the
    next frame (specification, section 8). The run takes a clk_core period of
    16 ns, longer than clk_smp's, and samples come in every cycle for 32
    samples before V's mark, so the core reads the sample FIFOs behind the
    writes and reads H's sample of V's position in the cycle of V's mark. At
    the rated clocks that sample is read a cycle earlier. A capture that
    keeps H's mark whenever H writes in the cycle of V's mark (since_h_reach
    stuck at 0) pairs the marks in this run and passes at the rated clocks.
    The pair is sent at an eighth of a sample per clk_smp cycle, which the
    slower core filters without overrun."""
    case = Case("mark_limit", 1313, frame_len=2048)
    case.period_ps = 16_000
    table = Table(1)
    first = case.first_mark
    case.one_sided[first] = (1, 0)
    case.one_sided[first + 64] = (0, 1)
    case.note("bring-up")
    case.bring_up(table, pairs=(0, 1))
    epoch = case.arm(first + 1)

    case.note("mark limit")
    case.rate(1, 2)
    case.at(first + 32)
    case.rate(1, 1)
    case.at(first + 68)
    case.rate(1, 2)
    case.at(first + 600)
    case.read(top.STATUS, 0x000, mask=0x001)
    case.at(epoch + 100)
    case.read(top.STATUS, 0x001, mask=0x001)

    case.note("pair")
    case.rate(1, 8)
    send(case, paired_plan(case, table, first=1536, count=1))
    case.at(case.length + 2600)
    case.finish()
    return case


def case_reset_min():
    case = Case("reset_min", 303, frame_len=4096)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table, pairs=(0, 1))
    case.rate(*rated()[0])

    # rst_apb_n over each cycle of a register write
    case.note("apb sweep")
    for step in range(36):
        case.write_unmodelled(top.NOISE, 0x1111)
        case.write_unmodelled(top.NOISE, 0x2000 + step, flags=BACKGROUND)
        case.reset(APB, delay=step * 9_000, flags=ALIGN_APB)
        case.command(OP_APB_JOIN)
        case.read_either(top.NOISE, 0x1111, 0x2000 + step, flags=AFTER_RELEASE)
    case.write(top.NOISE, case.noise_reg)

    # rst_smp_n over each cycle of a sample crossing
    case.note("smp sweep")
    position = case.position + 100
    for step in range(28):
        case.at(position + 40 * step)
        case.reset(SMP, delay=step * 2_500)
    case.wait_ps(600_000)
    case.read(top.STATUS, 0x200, mask=0x301)
    epoch = case.arm(case.position + 100)
    case.at(epoch + 100)
    case.read(top.STATUS, 0x201, mask=0x301)
    case.write(top.STATUS, 0x200)
    send(case, paired_plan(case, table, first=1536, count=1))

    # rst_core_n over each cycle of a register read and of a sample crossing
    case.at(decided(case, 1536) + 1500)
    case.wait_all_out()
    case.note("core sweep")
    for step in range(24):
        case.command(OP_APB_READ, flags=BACKGROUND | NO_CHECK | RETRY, addr=top.FRAME_LEN, c=MASK32)
        case.reset(CORE, delay=step * 12_000, flags=BLOCKING)
        case.command(OP_APB_JOIN)
        case.wait_ps(100_000)
        case.read(top.ID, 0x58504943)
    position = case.position + 100
    for step in range(24):
        case.at(position + 40 * step)
        case.reset(CORE, delay=step * 3_000)
    case.wait_ps(600_000)
    core_bring_up(case, table)
    case.write(top.STATUS, 0x200)
    epoch = case.arm(case.position + 300)
    case.at(epoch + 100)
    case.poll(top.STATUS, 0x3, 0x3)
    send(case, paired_plan(case, table, first=1536, count=1))

    # random instant: all three together, then each alone
    for label, domains in (("all random", CORE | SMP | APB), ("smp random", SMP),
                           ("core random", CORE), ("apb random", APB)):
        case.note(label)
        mark = case.next_mark(case.position + 3000)
        window = mark + 200
        span = 1200
        first = case.cont(window) - 896 - 16 - 300
        offset = 2 * int(case.rng.integers(0, 200))
        send(case, paired_plan(case, table, first=first - 1024, count=2, offset=offset))
        case.at(window)
        case.reset(domains, spread=span * rated()[1], model_at=window + span)
        if domains & CORE:
            case.wait_ps(400_000)
            core_bring_up(case, table)
        case.wait_ps(400_000)
        case.read(top.ID, 0x58504943)
        if domains & (CORE | SMP):
            epoch = case.arm(case.position + 100)
            case.at(epoch + 100)
            case.poll(top.STATUS, 0x3, 0x3)
            case.wait_all_out()
            case.write(top.CTRL, 0x201)
            case.model(lambda m: m.clear())
            case.write(top.STATUS, 0x200)
            send(case, paired_plan(case, table, first=1536, count=1))
        else:
            send(case, paired_plan(case, table, first=case.cont(case.position) + 1400, count=1))
    case.at(case.length + 2600)
    case.finish()
    return case


def case_review_plans():
    case = Case("review_plans", 404, frame_len=4096)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table)
    case.rate(*rated()[0])
    case.ready(1, 75)
    case.reserved = 0xA5C
    case.split = 0.1
    gap = 500
    base = 1536

    # DR-1 staggered plans: H at 0, 770, 1540 and V at 385, 1155 symbols
    case.note("staggered")
    plans = [(0, base, 512, 0), (0, base + 1540, 512, 0), (0, base + 3080, 512, 0),
             (1, base + 770, 512, 0), (1, base + 2310, 512, 0)]
    send(case, pair_events(case, table, plans))
    base += 3080 + 1024 + gap

    # H0 0, H1 512, V0 400, V1 912 symbols: V0 pairs with H1
    case.note("rival")
    plans = [(0, base, 512, 1), (0, base + 1024, 512, 1), (1, base + 800, 512, 1), (1, base + 1824, 512, 1)]
    send(case, pair_events(case, table, plans))
    base += 1824 + 1024 + gap

    # DR-7 look-ahead: H0 0, V0 300, H1 512 symbols
    case.note("look-ahead")
    plans = [(0, base, 512, 2), (1, base + 600, 512, 2), (0, base + 1024, 512, 2)]
    send(case, pair_events(case, table, plans))
    base += 1024 + 1024 + gap

    # DR-7 idle V plan, descriptors in reverse start order
    case.note("idle V")
    plans = [(0, base, 512, 3), (0, base + 1024, 512, 3), (0, base + 2048, 512, 3)]
    events = pair_events(case, table, plans)
    first = events[0][0] - 300
    send(case, [(first + 10 * k, pol, word) for k, (_, pol, word) in enumerate(reversed(events))])
    base += 2048 + 1024 + gap

    # DR-4 alone bursts, unequal lengths and tags
    case.note("alone")
    plans = [(1, base, 300, 0), (0, base + 1400, 512, 1), (1, base + 1400, 256, 1),
             (0, base + 2800, 300, 2), (1, base + 4000, 64, 3)]
    send(case, pair_events(case, table, plans))
    base += 4000 + 128 + gap

    # joint correction only for aligned UW pairs: other UW, odd and even offsets
    case.note("alignment")
    plans = [(0, base, 512, 0), (1, base, 512, 1),
             (0, base + 2048, 400, 2), (1, base + 2049, 400, 2),
             (0, base + 4096 + 64, 512, 3), (1, base + 4096, 512, 3)]
    send(case, pair_events(case, table, plans))
    base += 4096 + 1024 + gap

    # DR-7 late descriptors: one intact, one overwritten
    case.note("late")
    late_ok = case.burst(0, base, 512, 1, table)
    late_lost = case.burst(1, base + 2200, 512, 1, table)
    case.schedule([(case.epoch + base + 900, 0, late_ok), (case.epoch + base + 2200 + 1900, 1, late_lost)])
    base += 2200 + 1900 + gap

    # frame wrap: next-frame and previous-frame descriptors, one two frames away
    case.note("frame wrap")
    mark = case.cont(case.next_mark(case.epoch + base + 1400))
    previous = case.burst(1, mark - 60, 200, 2, table)
    case.schedule([(case.epoch + mark - 60 + 900, 1, previous)])
    plans = [(0, mark + 600, 512, 0), (1, mark + 600, 512, 0)]
    send(case, pair_events(case, table, plans))
    far = case.desc_word(mark + 3000, 512, 0, 0x3FF0, frame_shift=2)
    case.schedule([(case.epoch + mark + 1200, 0, far)])
    base = mark + 1624 + gap

    # two H descriptors equal in start and id: the one taken later holds the
    # lower slot, so it is decided first, goes alone for want of the larger
    # overlap, and the other pairs
    case.note("equal H")
    base = equal_descriptors(case, table, base, pol=0, lengths=(400, 200), partner=400)

    # two V candidates equal in overlap, start and id: the lower slot pairs
    case.note("equal V")
    base = equal_descriptors(case, table, base, pol=1, lengths=(200, 150), partner=128)

    # pair order: a burst that starts inside a long pair waits behind it
    case.ready(0)
    pair_order(case, table, base + gap)
    case.at(case.length + 2600)
    case.finish()
    return case


def pair_order(case, table, base):
    """A short burst, a long burst of the other polarization 43 samples earlier
    and a long burst of the short burst's polarization 376 samples later
    (specification, section 9), at the rated input with sym_ready high. The
    long early burst pairs with the short one and the late burst goes alone
    behind them, so every burst must be sent whole and CNT_OVERRUN must not
    move. The plan runs with the short burst on H and then on V."""
    for short_pol in (0, 1):
        case.note("pair order %s" % "HV"[short_pol])
        events = []
        for pol, start, length, uw, lead in ((short_pol, base, 64, 0, 1300),
                                             (1 - short_pol, base - 43, 441, 1, 1247),
                                             (short_pol, base + 376, 442, 2, 1656)):
            word = case.burst(pol, start, length, uw, table)
            events.append((case.epoch + start - lead, pol, word))
        send(case, sorted(events, key=lambda e: (e[0], e[1])))
        case.at(decided(case, base + 376) + 2000)
        case.wait_all_out()
        case.deferred(lambda m, replay: [command_word(OP_APB_READ, addr=top.CNT_OVERRUN,
                                                      a=m.counters()[top.CNT_OVERRUN][0],
                                                      b=m.counters()[top.CNT_OVERRUN][1], c=MASK32)])
        base += 5000


def equal_descriptors(case, table, base, pol, lengths, partner):
    """Two descriptors of `pol` with one start and id, the first taken while an
    earlier alone burst holds slot 0 and the second after that slot is freed,
    and a burst of the other polarization at the same start. Returns the next
    free start."""
    start = base + 4000
    ident = case.ident
    case.ident += 1
    first = case.burst(pol, start, lengths[0], 2, table, ident=ident)
    second = case.burst(pol, start, lengths[1], 2, table, ident=ident, transmit=False)
    send(case, pair_events(case, table, [(pol, base + 1600, 128, 2)]))
    send(case, [(case.epoch + base + 1700, pol, first), (case.epoch + base + 2700, pol, second)])
    send(case, pair_events(case, table, [(1 - pol, start, partner, 2)]))
    case.at(case.epoch + base + 2700)

    def check(m):
        held = sorted((b["slot"], b["length"]) for b in m.aligner.undecided if b["pol"] == pol and b["id"] == ident)
        if [length for _, length in held] != [lengths[1], lengths[0]]:
            raise ValueError(f"{case.name}: equal descriptors hold slots {held}")
    case.model(check)
    return start + 2 * max(lengths + (partner,)) + 600


def case_review_tables():
    case = Case("review_tables", 505, frame_len=8192)
    table = Table(1)
    other = Table(21)
    case.note("bring-up")
    case.bring_up(table, pairs=(0,))
    case.rate(*rated()[0])
    stall = 4143 // lanes()
    send(case, paired_plan(case, table, first=5000, count=1, uws=(0,)))
    send(case, paired_plan(case, table, first=9000, count=1, uws=(0,)))
    send(case, paired_plan(case, other, first=11000, count=1, uws=(0,)))
    send(case, paired_plan(case, other, first=13000, count=1, offset=400, uws=(0,)))
    send(case, paired_plan(case, other, first=16000, count=1, offset=400, uws=(0,)))
    send(case, paired_plan(case, other, first=20000, count=1, uws=(0,)))
    send(case, paired_plan(case, other, first=23000, count=1, offset=1000, uws=(0,)))
    send(case, paired_plan(case, other, first=26000, count=1, offset=1022, uws=(0,)))

    # DR-3 first pair after idle, with only the capture region open
    case.note("after idle")
    case.at(case.epoch + 3000)
    case.read(top.STATUS, 0x011, mask=0xF1)

    # DR-3 table load with the beam idle, swap while a pair is solved
    case.note("swap")
    case.at(decided(case, 5000) + 1200)
    case.load_table(other, (0,), bounded=True)
    case.at(decided(case, 9000) + 100)
    case.write(top.CTRL, 0x101)
    case.read(top.CTRL, 0x101)
    case.read(top.STATUS, 0x8, mask=0x8)
    case.write_unmodelled(top.CTRL, 0x101)
    case.poll(top.STATUS, 0x2, 0xA)
    case.read(top.CTRL, 0x001)

    # DR-6 stall on sym_ready at the lossless limit, then far beyond it
    case.note("stall 78")
    case.at(decided(case, 13000))
    case.command(OP_READY, flags=2 | 8, a=stall)
    case.at(decided(case, 13400) + 1200)
    case.wait_all_out()
    case.read(top.CNT_OVERRUN, 0)

    case.note("stall long")
    case.at(decided(case, 16000))
    case.model(lambda m: m.allow_cut(1, 1, 2))
    case.mark_cuts()
    case.command(OP_READY, flags=2 | 8, a=9000)
    case.at(decided(case, 16400) + 3000)
    case.wait_all_out()
    case.expect_cuts(1, 2)
    case.at(decided(case, 20000) + 1500)
    case.wait_all_out()

    # counters clear
    case.note("clear")
    case.check_counters()
    case.write(top.CTRL, 0x201)
    case.check_counters()

    # ten H descriptors at once: the ninth and tenth wait for a free slot
    case.note("store full")
    first = 29000
    plans = [(0, first + 1024 * k, 512, 0) for k in range(10)]
    events = pair_events(case, other, plans)
    send(case, [(events[0][0], pol, word) for _, pol, word in events])

    # worst-case offsets of the ring budget, alone and with the lossless stall
    case.note("offset 500")
    case.at(decided(case, 24000) + 1500)
    case.wait_all_out()
    case.note("offset 511")
    case.at(decided(case, 26000))
    case.command(OP_READY, flags=2 | 8, a=stall)

    # the pair that sets the stall figure, an odd offset of 1,023 samples:
    # whole with the lossless stall, cut by a stall three times as long
    first = 41000
    send(case, paired_plan(case, other, first=first, count=1, offset=1023, uws=(0,)))
    send(case, paired_plan(case, other, first=first + 4000, count=1, offset=1023, uws=(0,)))
    case.note("offset 1023")
    case.at(decided(case, first))
    case.command(OP_READY, flags=2 | 8, a=stall)
    case.at(decided(case, first + 1023) + 1200)
    case.wait_all_out()
    case.read(top.CNT_OVERRUN, 0)

    case.note("stall cut")
    case.at(decided(case, first + 4000))
    case.model(lambda m: m.allow_cut(1, 1, 2))
    case.mark_cuts()
    case.command(OP_READY, flags=2 | 8, a=3 * stall)
    case.at(decided(case, first + 5023) + 3000)
    case.wait_all_out()
    case.expect_cuts(1, 2)
    case.at(case.length + 2600)
    solve_sections(case, other)
    case.finish()
    return case


def case_wake():
    case = Case("wake", 606, frame_len=4096)
    table = Table(1)
    case.note("idle block")
    case.reset(CORE | SMP | APB, length=500_000, flags=BLOCKING)
    case.wait_ps(100_000)
    case.read(top.STATUS, 0x200, mask=0xEFF)
    case.wait_core(60)
    case.read(top.STATUS, 0x200, mask=0xEFF)

    # every region closed: a descriptor and an LS_WINDOW access each wake one
    for step in range(8):
        case.note(f"wake {step}")
        case.wait_ps(1_300 * step + 700)
        case.descriptor(step & 1, case.desc_word(4000 + step, 512, 0, 0x100 + step) if case.epoch else
                        aligner.encode_descriptor(4000 + step, 0, 0, 512, 0x100 + step),
                        bounded=True, blocking=True)
        case.wait_core(40)
        case.read(top.STATUS, 0x200, mask=0x2F0)
        word = 17 * step
        case.write(top.LS_WINDOW + 4 * word, 0x5A000000 + step, flags=BOUNDED)
        case.wait_core(40)
        case.read(top.STATUS, 0x200, mask=0x2F0)
        case.read(top.LS_WINDOW + 4 * word, 0x5A000000 + step, flags=BOUNDED)
        case.wait_core(40)
    case.read(top.CNT_NOTIME, 8)

    # register fields
    case.note("registers")
    case.write(top.FRAME_LEN, 0xFFFFFFFF)
    case.read(top.FRAME_LEN, 0x00FFFFFF)
    case.write(top.NOISE, 0xFFFFFFFF)
    case.read(top.NOISE, 0x00FFFFFF)
    case.write(top.CTRL, 0xFFFFFCFE)
    case.read(top.CTRL, 0)
    case.write(top.ID, 0)
    case.read(top.ID, 0x58504943)
    case.write(top.VERSION, 0)
    case.read(top.VERSION, lanes() << 16 | 0x0100)
    case.write(top.STATUS, 0xFFFFFDFF)
    case.read(top.STATUS, 0x200)
    case.write(top.STATUS, 0x200)
    case.read(top.STATUS, 0x000)
    for address in (0x018, 0x01C, 0x040, 0x400, 0x7FC):
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0)
    case.write(top.CTRL, 0x200)
    case.read(top.CNT_NOTIME, 0)
    case.write(top.FRAME_LEN, case.frame_len)
    case.write(top.NOISE, case.noise_reg)

    # a pair through the woken block
    case.note("pair")
    case.load_table(table, (0,), bounded=True)
    case.swap()
    case.arm(0)
    case.rate(*rated()[0])
    send(case, paired_plan(case, table, first=1536, count=1, uws=(0,)))
    case.at(case.length + 2600)
    case.finish()

    # CNT_NOTIME saturates at 0xFFFF without a time base, and stays there when
    # a descriptor naming a frame two away adds to the sum
    case.note("saturation")
    case.write(top.CTRL, 0x000)
    case.descriptor(0, aligner.encode_descriptor(100, 0, 0, 64, 0x200), copies=0xFFFF, blocking=True)
    case.check_counters()
    case.write(top.CTRL, 0x001)
    epoch = case.arm(case.position + 600)
    case.at(epoch + 500)
    case.descriptor(1, case.desc_word(3000, 64, 0, 0x201, frame_shift=2), blocking=True)
    case.check_counters()

    # STATUS.smp_in_reset follows rst_smp_n with every region closed
    case.note("smp status")
    case.write(top.CTRL, 0x000)
    case.wait_core(60)
    case.read(top.STATUS, 0x000, mask=0x1F1)
    case.reset(SMP, length=2_000_000)
    case.wait_ps(500_000)
    case.read(top.STATUS, 0x100, mask=0x1F1)
    case.command(OP_RELEASE, flags=SMP)
    case.wait_ps(200_000)
    case.read(top.STATUS, 0x000, mask=0x1F1)
    return case


# -----------------------------------------------------------------------------
# Waits behind a pair, overruns, taps at high SNR, NOISE and core resets
# -----------------------------------------------------------------------------

def finish_tracked(case):
    """Judge the followed bursts once the port is idle, then read the loss
    counters, which no legal plan at the rated input may raise, and check
    the symbols in the model's order. CNT_PAIRS and CNT_ALONE are not read,
    since they follow the pairing rule."""
    case.at(case.length + 2600)
    case.command(OP_WAIT_IDLE, a=400)
    case.tracked_end()
    case.read_zero((top.CNT_OVERRUN, top.CNT_LATE, top.CNT_FLUSH, top.CNT_NOTIME, top.CNT_NOTABLE, top.CNT_FIFO))
    case.wait_all_out()
    case.check_status()


def behind_pair_plan(case, table, start, first):
    """Burst A (64 symbols) on `first` at start, B (441) on the other
    polarization at start - 43 and C (442) on `first` at start + 376. B is
    decided first and pairs with C at an odd offset, and A goes alone behind
    that pair."""
    second = 1 - first
    a = case.burst(first, start, 64, 0, table)
    b = case.burst(second, start - 43, 441, 1, table)
    c = case.burst(first, start + 376, 442, 2, table)
    events = [(case.epoch + start - 1300, first, a),
              (case.epoch + start - 43 - 1247, second, b),
              (case.epoch + start + 376 - 1656, first, c)]
    return sorted(events, key=lambda e: (e[0], e[1]))


def legal_plan(case, table, first, count, backlog=512):
    """A random legal plan of `count` bursts from continuous start `first`,
    and the first start after it. Each burst has a random polarization,
    length (64 to 512 symbols) and UW pair. Bursts of one polarization do not
    overlap and start at least 450 samples apart, so a store never fills,
    and each descriptor leads its burst by 1,160 to 1,700 samples. Bursts come
    no faster than the rated input: a filter that sent every burst alone at
    one symbol a symbol period would never fall more than `backlog` samples
    behind."""
    rng = case.rng
    free = [first, first]
    work = first
    plans = []
    for _ in range(count):
        pol = int(rng.integers(2))
        length = int(rng.integers(64, 513))
        start = max(free[pol] + int(rng.integers(0, 400)), work - backlog)
        free[pol] = start + max(2 * length, 450)
        work = max(work, start) + 2 * length
        plans.append((pol, start, length, int(rng.integers(4))))

    # No descriptor arrives in the last samples before another burst's
    # decision, where the model cannot place it.
    events = []
    for pol, start, length, uw in plans:
        word = case.burst(pol, start, length, uw, table)
        arrival = start - int(rng.integers(1160, 1701))
        while any(other + aligner.DECIDE - 16 <= arrival <= other + aligner.DECIDE + 16 for _, other, _, _ in plans):
            arrival -= 32
        events.append((case.epoch + arrival, pol, word))
    return sorted(events, key=lambda e: (e[0], e[1])), max(free)


def case_loss_behind_pair():
    """Bursts decided alone behind a long pair, with FRAME_LEN 0 and
    sym_ready high: the plan of three bursts in both polarization orders,
    then random legal plans. Every burst must be sent whole and no loss
    counted (interface specification, section 4.5)."""
    case = Case("loss_behind_pair", 1414, frame_len=1 << 16)
    case.frame_reg = 0
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table)
    case.rate(*rated()[0])

    case.note("plans")
    for start, pol in ((1600, 0), (5700, 1)):
        events = behind_pair_plan(case, table, start, first=pol)
        case.track(events)
        send(case, events)
    first = 9800
    for _ in range(3):
        events, free = legal_plan(case, table, first, count=10)
        case.track(events)
        send(case, events)
        first = free + 2400
    finish_tracked(case)
    return case


def symbols_of(beats, side):
    values = []
    for beat in beats:
        if beat[side + "_valid"]:
            i, q = output.unpack_symbol(beat[side + "_data"])
            values.append(complex(i, q))
    return np.array(values)


def float_outputs(pair, out_pol, noise_power):
    """One output of a pair filtered with taps from a float64 MMSE solve of
    the model's own channel estimate."""
    record = pair["record"]
    ring_h, ring_v = pair["rings"]
    estimate = solve.solve_detail(record, ring_h, ring_v, pair["table"], pair["noise"])["h"]
    channel = np.array([[[complex(*estimate[p][q][tau]) / (1 << solve.H_FRAC) for tau in range(4)]
                         for q in range(2)] for p in range(2)])
    starts = (record["h_start"], record["v_start"])
    taps = precision_study.float_taps(channel, starts, noise_power, out_pol)
    length = record["h_length" if out_pol == 0 else "v_length"]
    values = []
    for k in range(length):
        total = 0j
        for q, ring in enumerate((ring_h, ring_v)):
            for t in range(solve.PATH_TAPS):
                i, q_part = filter_model.sample_iq(ring[starts[out_pol] + 2 * k + t + filter_model.WIN_OFFSET])
                total += taps[q][t] * complex(i, q_part)
        values.append(total)
    return np.array(values)


def case_high_snr_taps():
    """An aligned pair at high SNR: direct paths of 500 LSB with an echo,
    cross paths of 150 LSB, noise of 1 LSB per component and NOISE at that
    noise power (128, exactly 2 LSB squared). The generator compares the
    SINR of the model's outputs with a float64 MMSE solve of the model's
    channel estimate, and the bench compares the block with the model. A
    failed first check is written into the case, so that the bench fails
    too."""
    case = Case("high_snr_taps", 1515, frame_len=8192)
    case.noise_power = 2.0
    noise = noise_word(case.noise_power)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table, pairs=(0,), noise=noise)
    case.rate(*rated()[0])

    # received H: H at 500 with an echo of 100, V at 150; received V: V at
    # 500 with an echo of -80j, H at 150j (rows are the receive polarizations)
    case.note("high SNR")
    start = 1536
    h_word = case.burst(0, start, 512, 0, table, column=HIGH_SNR_H)
    v_word = case.burst(1, start, 512, 0, table, column=HIGH_SNR_V)
    sent = (case.bursts[-2][2], case.bursts[-1][2])
    send(case, [(case.epoch + start - 1300, 0, h_word), (case.epoch + start - 1300, 1, v_word)])
    case.at(case.epoch + start + 2 * 512 + 64)

    def check(m, replay):
        pair = m.expected()[-1]
        stored = m.pairs[-1]
        words = []
        for pol, side in enumerate(("h", "v")):
            data = slice(solve.UW_LEN, None)
            fixed = sinr_of(symbols_of(pair["beats"], side)[data], sent[pol][data])
            ideal = sinr_of(float_outputs(stored, pol, noise * 2 ** -solve.NOISE_FRAC)[data], sent[pol][data])
            text = f"{side.upper()} output SINR {fixed:.2f} dB, float64 MMSE {ideal:.2f} dB, loss {ideal - fixed:.2f} dB"
            print(f"{case.name}: {text}")
            if ideal - fixed > 0.5:
                case.misses.append(text + " (limit 0.5 dB)")
                words.append(command_word(OP_MODEL_MISS, flags=pol, a=int(round(fixed * 100)) & MASK32,
                                          b=int(round((ideal - fixed) * 100)) & MASK32))
        return words
    case.deferred(check)
    case.at(case.length + 2600)
    case.finish()
    return case


def case_noise_during_solve():
    """NOISE written while an odd-offset pair is solved, about 600 clk_core
    cycles after its decision: both outputs must come from the value that
    the pair started with (interface specification, section 6.2). The pair
    starts with 28 LSB squared, and the write gives 8,000."""
    case = Case("noise_during_solve", 1616, frame_len=8192)
    low = noise_word(28.0)
    high = noise_word(8000.0)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table, pairs=(1,), noise=low)
    case.rate(*rated()[0])

    case.note("NOISE in solve")
    start = 1536
    send(case, pair_events(case, table, [(0, start, 150, 1), (1, start + 1, 150, 1)]))
    case.at(decided(case, start) + 120)

    # the new value must change the V output, or the case would not see it
    def differs(m):
        stored = m.pairs[-1]
        record = stored["record"]
        ring_h, ring_v = stored["rings"]
        taps = solve.solve_pair(record, ring_h, ring_v, stored["table"], high)
        beats = filter_model.filter_pair(record, taps, ring_h, ring_v)
        if stored["noise"] != low or [b["v_data"] for b in beats] == [b["v_data"] for b in m.expected()[-1]["beats"]]:
            raise ValueError(f"{case.name}: NOISE {high} leaves the V output unchanged")
    case.model(differs)
    case.write(top.NOISE, high)
    case.at(case.length + 2600)
    case.finish()
    return case


def case_overtaken_unstarted():
    """Four pairs of 400-symbol bursts, H at 1,024 i and V at 1,024 i + 2,
    with sym_ready low for 40,000 clk_core cycles from the first presented
    beat. The first pair sends its held beat and ends with drop beats, the
    three later pairs are overtaken before their first beat and must send
    nothing, and CNT_OVERRUN counts all eight bursts (interface
    specification, section 4.4)."""
    case = Case("overtaken_unstarted", 1717, frame_len=8192)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table, pairs=(0, 1))
    case.rate(*rated()[0])

    case.note("overtaken")
    first = 1536
    events = []
    for i in range(4):
        start = first + 1024 * i
        h_word = case.burst(0, start, 400, i % 2, table)
        v_word = case.burst(1, start + 2, 400, i % 2, table)
        events += [(case.epoch + start - 1300, 0, h_word), (case.epoch + start - 1290, 1, v_word)]
    case.track(events[:2], CUT)
    case.track(events[2:], ABSENT)
    send(case, events)
    case.at(decided(case, first))
    case.command(OP_READY, flags=2 | 8, a=40000)
    case.at(decided(case, first + 3072))

    def allow(m):
        m.allow_cut(4, 8, 8)
        for pair in m.pairs[-3:]:
            pair["absent_ok"] = True
    case.model(allow)
    case.at(case.length + 2600)
    case.wait_all_out()
    case.command(OP_WAIT_IDLE, a=400)
    case.tracked_end()

    # A pair dropped in the pair queue is never solved, so CNT_PAIRS counts
    # the first pair and any later one that the solve took before the cut.
    case.read(top.CNT_OVERRUN, 8)
    case.read(top.CNT_PAIRS, 1, 4)
    case.read_zero((top.CNT_ALONE, top.CNT_LATE, top.CNT_FLUSH, top.CNT_NOTIME, top.CNT_NOTABLE, top.CNT_FIFO))
    case.check_status()
    return case


def mark_during(case, table, plans, offset, outcome):
    """A pair or two from continuous start 1,536 of the current time base,
    an extra mark on both streams at `offset` samples after that start,
    which loses the time base, and the time base again from the next
    regular mark."""
    events = pair_events(case, table, [(pol, 1536 + start, length, uw) for pol, start, length, uw in plans])
    case.track(events, outcome)
    send(case, events)
    mark = case.epoch + 1536 + offset
    case.one_sided[mark] = (1, 1)
    case.at(mark + 200)
    case.read(top.STATUS, 0x200, mask=0x201)
    case.write(top.STATUS, 0x200)
    epoch = case.arm(mark + 1)
    case.at(epoch + 100)
    case.read(top.STATUS, 0x001, mask=0x201)
    case.command(OP_WAIT_IDLE, a=400)
    case.tracked_end()


def case_overrun_at_mark():
    """A loss of the time base at a frame mark, in frames of 6,000 samples,
    while pairs are solved, queued and sent. CNT_OVERRUN must stay 0, a pair
    that has left the pair queue is counted in neither CNT_OVERRUN nor
    CNT_FLUSH, a queued pair is flushed and counted in CNT_FLUSH, and a pair
    being sent is cut (interface specification, sections 4.4 and 6.1). The
    counters are cleared after each part."""
    case = Case("overrun_at_mark", 1818, frame_len=6000)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table, pairs=(1, 3))
    case.rate(*rated()[0])

    # H of 241 symbols, V of 106 symbols 108 samples later, and the mark
    # about 150 clk_core cycles after the decision, in the UW correlation
    case.note("in solve")
    mark_during(case, table, [(0, 0, 241, 3), (1, 108, 106, 1)], aligner.DECIDE + 35, ABSENT)
    case.read_zero((top.CNT_OVERRUN, top.CNT_FLUSH))
    case.write(top.CTRL, 0x201)

    # The mark while an odd-offset pair is solved and the next one waits at
    # the head of the pair queue, which is flushed and counts two in CNT_FLUSH.
    case.note("in queue")
    mark_during(case, table, [(0, 0, 64, 3), (1, 1, 64, 3), (0, 200, 241, 1), (1, 201, 241, 1)], 1200, ABSENT)
    case.read(top.CNT_OVERRUN, 0)
    case.read(top.CNT_FLUSH, 2)
    case.write(top.CTRL, 0x201)

    # the mark while both bursts of a pair are sent
    case.note("in filter")
    mark_during(case, table, [(0, 0, 241, 3), (1, 108, 241, 1)], aligner.DECIDE + 450, CUT)
    case.read_zero((top.CNT_OVERRUN, top.CNT_FLUSH))
    case.finish()
    return case


def case_enable_after_core_reset():
    """rst_core_n asserted 3,000 times at a random phase for 320 to 380 ns
    with samples at the rated input, CTRL.enable set 0.1 to 0.4 us after each
    release and CNT_FIFO read, which must stay 0 (interface specification,
    sections 2 and 8.2). The samples of these rounds are a count, not the
    case's. A pair then runs through the block after a normal bring-up."""
    case = Case("enable_after_core_reset", 1919, frame_len=4096)
    table = Table(1)
    case.note("start")
    case.reset(CORE | SMP | APB, length=500_000, flags=BLOCKING)
    case.wait_ps(100_000)
    case.write(top.CTRL, 0x001)
    case.command(OP_SMP_RATE, flags=1, a=rated()[0][0], b=rated()[0][1])
    case.wait_ps(1_000_000)

    case.note("core resets")
    case.command(OP_CORE_LOOP, a=3000, b=320 << 16 | 380, c=100 << 16 | 400, action=lambda m: m.core_reset())

    case.note("pair")
    case.reset(CORE, flags=BLOCKING)
    case.rate(0, 1)
    core_bring_up(case, table, pairs=(0,))
    case.write(top.STATUS, 0x200)
    case.rate(*rated()[0])
    epoch = case.arm(0)
    case.at(epoch + 100)
    case.poll(top.STATUS, 0x3, 0x3)
    send(case, paired_plan(case, table, first=1536, count=1, uws=(0,)))
    case.at(case.length + 2600)
    case.finish()
    return case


def case_solve_latency():
    """At the rated clocks with the solve idle, 200-symbol bursts: a pair with
    V 37 samples after H, an aligned pair and an H burst alone, each with its
    descriptors 1,300 samples ahead. The bench counts each one's clk_core
    cycles from the later of its decision and the capture of its last UW
    sample to its first beat (specification, section 12.2)."""
    case = Case("solve_latency", 3434, frame_len=8192)
    table = Table(1)
    case.note("bring-up")
    case.bring_up(table, pairs=(0,))

    # The figures in cycles do not depend on the input's pace, and at the
    # rated input of N = 12 the odd-offset pair would be overtaken, so every
    # N runs at N = 4's rated input of 16 Msample/s.
    case.rate(20, 96)

    # kind of pair as the bench's limit table orders them, V offset
    sections = (("odd offset", 0, 37), ("aligned", 1, 0), ("alone", 2, None))
    for index, (name, kind, offset) in enumerate(sections):
        start = 1536 + 4096 * index
        plans = [(0, start, 200, 0)]
        later = start
        if offset is not None:
            plans.append((1, start + offset, 200, 0))
            later = start + offset
        events = pair_events(case, table, plans)
        case.note(name)
        send(case, events)
        case.at(events[-1][0])
        case.command(OP_LATENCY, flags=kind, a=case.epoch + start + aligner.DECIDE - 16,
                     b=case.epoch + later + 2 * solve.UW_LEN - 1)
        case.at(decided(case, start) + 1200)
        case.wait_all_out()
        case.command(OP_WAIT_IDLE, a=400)
    case.finish()
    return case


def solve_sections(case, table):
    """An aligned pair through a fixed channel at 1 LSB of noise a component
    ("high snr"), then NOISE written while pairs are solved ("noise held")."""
    power = 2.0
    first = case.cont(case.position) + 1400
    base = first + 3072
    case.quiet.append((case.epoch + first - 200, case.epoch + base + 2600, power))
    case.note("high snr")
    case.write(top.NOISE, noise_word(power))
    plans = [(0, first, 512, HIGH_SNR_H), (1, first, 512, HIGH_SNR_V),
             (0, base, 150, HIGH_SNR_H), (1, base + 1, 150, HIGH_SNR_V),
             (0, base + 1024, 150, HIGH_SNR_H), (1, base + 1024, 150, HIGH_SNR_V),
             (0, base + 2048, 150, HIGH_SNR_H)]
    events = []
    for pol, start, length, column in plans:
        word = case.burst(pol, start, length, 0, table, column=column)
        events.append((case.epoch + start - 1300, pol, word))
    send(case, sorted(events, key=lambda e: (e[0], e[1])))
    case.at(decided(case, first) + 1200)
    case.wait_all_out()
    case.model(lambda m: check_high_snr(case, m, first, power))

    # NOISE written during an odd-offset pair's second system and before an
    # aligned pair's only system: each pair keeps the value it started with,
    # and the alone burst after them takes the last one
    case.note("noise held")
    case.at(decided(case, base) + 120)
    case.write(top.NOISE, noise_word(8000.0))
    case.at(decided(case, base + 1024) + 30)
    case.write(top.NOISE, noise_word(power))
    case.at(decided(case, base + 2048) + 300)
    case.wait_all_out()


def check_high_snr(case, m, first, power):
    """The model's symbols of the pair at `first` lose at most 0.5 dB of SINR
    against float64 MMSE taps from the model's own channel estimate."""
    pair = next(p for p in m.pairs if p["record"]["h_start"] == first and p["record"]["v_valid"])
    record = pair["record"]
    rings = pair["rings"]
    detail = solve.solve_detail(record, rings[0], rings[1], pair["table"], pair["noise"])
    h = np.array([[[complex(*tap) / (1 << solve.H_FRAC) for tap in path] for path in row]
                  for row in detail["h"]])
    length = record["h_length"]
    starts = (record["h_start"], record["v_start"])
    samples = np.zeros((2, first + 2 * length + 16), complex)
    for p in range(2):
        for n in range(first - 16, samples.shape[1]):
            samples[p, n] = complex(*sample_iq(rings[p][n]))
    beats = next(e for e in m.expected() if e["record"] is record)["beats"]
    data = range(solve.UW_LEN, length)
    for p, side in enumerate(("h", "v")):
        sent = next(symbols for position, pol, symbols, _, _ in case.bursts
                    if position == case.epoch + first and pol == p)
        reference = sent[solve.UW_LEN:length]
        taps = precision_study.float_taps(h, starts, power, p)
        float_out = np.array([sum(taps[q][t] * samples[q, starts[p] + 2 * k + t - 4]
                                  for q in range(2) for t in range(12)) for k in data])
        model_out = np.array([complex(*output.unpack_symbol(beats[k][side + "_data"])) for k in data])
        model_sinr = sinr_of(model_out, reference)
        float_sinr = sinr_of(float_out, reference)
        print(f"{case.name}: {side.upper()} output SINR {model_sinr:.2f} dB, float64 MMSE {float_sinr:.2f} dB")
        if float_sinr - model_sinr > 0.5:
            raise ValueError(f"{case.name}: {side.upper()} output loses {float_sinr - model_sinr:.2f} dB "
                             "against float64 MMSE")


def sinr_of(values, reference):
    """SINR in dB of received values against the sent symbols, after the best gain."""
    gain = np.sum(values * reference.conj()) / np.sum(np.abs(reference) ** 2)
    error = values - gain * reference
    return 10 * np.log10(np.abs(gain) ** 2 * np.sum(np.abs(reference) ** 2) / np.sum(np.abs(error) ** 2))


CASES = {
    "workload":    case_workload,
    "reset_alone": case_reset_alone,
    "reset_min":   case_reset_min,
    "review_plans":  case_review_plans,
    "review_tables": case_review_tables,
    "wake":        case_wake,
    "time_base":   case_time_base,
    "missed_v_mark": lambda: case_missed_mark(1),
    "missed_h_mark": lambda: case_missed_mark(0),
    "short_frames":  case_short_frames,
    "mark_limit":    case_mark_limit,
    "loss_behind_pair":        case_loss_behind_pair,
    "high_snr_taps":           case_high_snr_taps,
    "noise_during_solve":      case_noise_during_solve,
    "overtaken_unstarted":     case_overtaken_unstarted,
    "overrun_at_mark":         case_overrun_at_mark,
    "enable_after_core_reset": case_enable_after_core_reset,
    "solve_latency":           case_solve_latency,
}


def main():
    parser = argparse.ArgumentParser(description="Generate the top-level testbench's case files.")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--package", type=pathlib.Path, help="package that sets LANES (default: the RTL's)")
    parser.add_argument("--out", type=pathlib.Path, help="folder of the case files (default: this one)")
    args = parser.parse_args()
    global PACKAGE
    if args.package:
        PACKAGE = args.package.resolve()
    directory = args.out.resolve() if args.out else pathlib.Path(__file__).resolve().parent
    misses = []
    for name in args.names or CASES:
        case = CASES[name]()
        commands, samples, beats, pairs = case.build(directory)
        print(f"{name}: {commands} commands, {samples} samples, {beats} beats in {pairs} pairs")
        misses += [f"{name}: {text}" for text in case.misses]

    # A failed check of the model is written into its case, which then fails
    # in the bench, and ends the generator with status 1.
    for text in misses:
        print(f"FAIL {text}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
