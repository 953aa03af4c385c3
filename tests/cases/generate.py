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

from xpic_model import aligner, solve, top  # noqa: E402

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
OP_SB_MODE    = 0x0A
OP_WAIT_CORE  = 0x0B
OP_APB_POLL   = 0x0C
OP_FIGURE     = 0x0D
OP_EXPECT_CUT = 0x0E
OP_WAIT_IDLE  = 0x0F
OP_NOTE       = 0x10
OP_APB_JOIN   = 0x11
OP_LANES      = 0x12
OP_WAIT_PS    = 0x13
OP_SYNC       = 0x14
OP_WORKLOAD   = 0x15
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
SAME_RANDOM   = 0x40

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
RATED         = (5, 12)      # 32 Msample/s per stream in the 76.8 MHz clk_smp


def lanes():
    text = (ROOT / "rtl" / "xpic_pkg.sv").read_text()
    return int(re.search(r"localparam int LANES\s*=\s*(\d+)", text).group(1))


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
        self.first_mark = first_mark
        self.items      = []
        self.bursts     = []
        self.epoch      = None
        self.position   = 0
        self.length     = 0
        self.noise_db   = None
        self.ident      = 1
        level           = 2048 * 10 ** (LEVEL_DBFS / 20)
        self.amplitude  = level / np.sqrt(1.0 + 10 ** (LEAKAGE_DB / 10))
        self.noise_power = level ** 2 / 10 ** (SNR_DB / 10)
        self.noise_reg  = int(round(self.noise_power / 4))

    # -------------------------------------------------------------------------
    # Command list
    # -------------------------------------------------------------------------

    def command(self, op, flags=0, addr=0, a=0, b=0, c=0, action=None):
        word = (op << 120 | flags << 112 | (addr & 0xFFFF) << 96
                | (a & MASK32) << 64 | (b & MASK32) << 32 | (c & MASK32))
        self.items.append((word, action))

    def deferred(self, build):
        """Commands built at replay from the model's state."""
        self.items.append((build, None))

    def note(self, text):
        data = text.encode()[:12].ljust(12, b" ")
        value = int.from_bytes(data, "big")
        self.command(OP_NOTE, a=value >> 64, b=value >> 32, c=value)

    def at(self, position):
        if position < self.position:
            raise ValueError(f"{self.name}: position {position} is behind {self.position}")
        self.position = position
        self.length = max(self.length, position + 1)
        self.command(OP_WAIT_SMP, a=position, action=lambda m, p=position: m.run_to(p))

    def rate(self, num, den):
        self.command(OP_SMP_RATE, a=num, b=den)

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

    def reset(self, domains, length=None, delay=0, spread=0, flags=0, model=True):
        for domain in (CORE, SMP, APB):
            if not domains & domain:
                continue
            span = MIN_LENGTH[domain] if length is None else length
            action = None
            if model and domain == CORE:
                action = lambda m: m.core_reset()
            elif model and domain == SMP:
                action = lambda m: m.smp_reset()
            self.command(OP_RESET, flags=domain | flags, a=span, b=delay, c=spread, action=action)
            if spread:
                flags |= SAME_RANDOM
                spread = 0

    def wait_core(self, cycles):
        self.command(OP_WAIT_CORE, a=cycles)

    def wait_ps(self, ps):
        self.command(OP_WAIT_PS, a=ps)

    def ready(self, mode, value=0, blocking=False):
        self.command(OP_READY, flags=mode | (4 if blocking else 0), a=value)

    def descriptor(self, pol, word, bounded=False, blocking=False):
        flags = pol | (2 if bounded else 0) | (4 if blocking else 0)
        self.command(OP_DESC, flags=flags, b=word >> 32, c=word,
                     action=lambda m: m.descriptor(pol, word))

    def wait_all_out(self, limit=0):
        self.deferred(lambda m, replay: [command_word(OP_WAIT_OUT, a=replay.beat_count(), b=limit)])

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

    def desc_word(self, cont_start, length, uw, ident, frame_shift=0):
        frame = cont_start // self.frame_len
        start = cont_start - frame * self.frame_len
        return aligner.encode_descriptor(start, (frame + frame_shift) & 3, uw, length, ident)

    # -------------------------------------------------------------------------
    # Bursts
    # -------------------------------------------------------------------------

    def burst(self, pol, cont_start, length, uw, table, ident=None, transmit=True):
        """A burst at continuous start in the current epoch; returns its descriptor."""
        if ident is None:
            ident = self.ident
            self.ident += 1
        if transmit:
            words = (table.uw_h if pol == 0 else table.uw_v)[uw]
            symbols = [complex(*s) for s in words]
            data = self.rng.choice([-1.0, 1.0], size=(length - len(symbols), 2))
            symbols += [complex(i, q) for i, q in data]
            column = np.zeros((2, 4), complex)
            for p in range(2):
                gain = 1.0 if p == pol else 10 ** (LEAKAGE_DB / 20)
                taps = (self.rng.standard_normal(4) + 1j * self.rng.standard_normal(4)) * PROFILE
                column[p] = gain * taps / np.linalg.norm(taps)
            position = self.epoch + cont_start
            self.bursts.append((position, np.array(symbols[:length]), column))
            self.length = max(self.length, position + 2 * length + 64)
        return self.desc_word(cont_start, length, uw, ident)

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
        self.read(top.STATUS, 0x200)
        self.write(top.FRAME_LEN, self.frame_len)
        self.write(top.NOISE, self.noise_reg if noise is None else noise)
        self.read(top.FRAME_LEN, self.frame_len)
        self.load_table(table, pairs)
        self.swap(enable=False)
        self.write(top.STATUS, 0x200)
        self.write(top.CTRL, 0x001)
        self.arm(0)

    def finish(self):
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
        for position, symbols, column in self.bursts:
            wave = np.zeros(2 * len(symbols) + 4, complex)
            for p in range(2):
                wave[:] = 0
                for tau in range(4):
                    wave[tau:tau + 2 * len(symbols):2] += column[p, tau] * symbols
                end = min(length, position + len(wave))
                rx[p, position:end] += self.amplitude * wave[:end - position]
        quant_i = np.clip(np.round(rx.real), -2048, 2047).astype(np.int64)
        quant_q = np.clip(np.round(rx.imag), -2048, 2047).astype(np.int64)
        marks = set(range(self.first_mark, length, self.frame_len))
        samples = []
        for n in range(length):
            words = [((int(quant_i[p, n]) & 0xFFF) << 12) | (int(quant_q[p, n]) & 0xFFF) for p in range(2)]
            samples.append((1 if n in marks else 0, words[0], words[1]))
        return samples

    def build(self, directory):
        samples = self.synthesize()
        model = top.Block(samples, solve.solve_pair)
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
        header = command_word(OP_HEADER, a=len(words) + 1, b=len(samples), c=len(beats))
        banner = f"// {self.name} : generated by tests/cases/generate.py, do not edit\n"
        write_hex(directory / f"{self.name}.cmd.hex", banner, [header] + words, 32)
        write_hex(directory / f"{self.name}.smp.hex", banner,
                  [f << 48 | h << 24 | v for f, h, v in samples], 13)
        write_hex(directory / f"{self.name}.exp.hex", banner, beats, 32)
        return len(words), len(samples), len(beats), replay.pairs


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
                result.append(flags << 124 | top.beat_word(beat))
        return result


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def paired_plan(case, table, first, count, spacing=1024, lead=1300, offset=0, uws=(0, 1)):
    """Descriptors (position, pol, word) of back-to-back aligned or offset pairs."""
    events = []
    for k in range(count):
        start = first + k * spacing
        uw = uws[k % len(uws)]
        h_word = case.burst(0, start, 512, uw, table)
        v_word = case.burst(1, start + offset, 512, uw, table)
        events.append((case.epoch + start - lead, 0, h_word))
        events.append((case.epoch + start + offset - lead, 1, v_word))
    return sorted(events, key=lambda e: (e[0], e[1]))


def send(case, events):
    for position, pol, word in events:
        case.at(position)
        case.descriptor(pol, word)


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


CASES = {
    "workload": case_workload,
}


def main():
    parser = argparse.ArgumentParser(description="Generate the top-level testbench's case files.")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    args = parser.parse_args()
    directory = pathlib.Path(__file__).resolve().parent
    for name in args.names or CASES:
        case = CASES[name]()
        commands, samples, beats, pairs = case.build(directory)
        print(f"{name}: {commands} commands, {samples} samples, {beats} beats in {pairs} pairs")


if __name__ == "__main__":
    main()
