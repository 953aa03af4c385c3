#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py : vectors of the filter and output unit test
# -----------------------------------------------------------------------------

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from xpic_model import filter as xfilter  # noqa: E402
from xpic_model import output as xoutput  # noqa: E402

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

SEED    = 20261223
BASE    = (1 << 32) - 5000
LEAD    = 64
GAP     = 24
REACH   = 1900
OUT_DIR = pathlib.Path(__file__).resolve().parent / "vectors"

# pair control word bits
MEASURE     = 1 << 0
MAY_CUT     = 1 << 1
DROPPED     = 1 << 2
LOSE_TIME   = 1 << 3
PRESSURE    = 1 << 4
HOLD        = 1 << 5
SLOW_SAMPLE = 1 << 6
LOSE_EARLY  = 1 << 7
HALF_TAPS   = 1 << 8
HOLD_FIRST  = 1 << 9
OVERTAKEN   = 1 << 10
OVERTAKEN_H = 1 << 11

RULE = "// " + "-" * 77 + "\n"


def banner(name, what):
    return RULE + "// %s : %s, written by gen_vectors.py\n" % (name, what) + RULE


def random_sample(rng):
    return rng.getrandbits(24)


def random_taps(rng, scale, halves):
    """48 tap words; scale bounds |re|, |im|. Alone pairs still get nonzero
    cross and other-output taps, which the filter must ignore. With halves, every
    tap is 0 or +-0.5, so many sums end exactly half way between two outputs."""
    taps = []
    for _ in range(48):
        if halves:
            re = rng.choice((0, 0, 4096, -4096))
            im = rng.choice((0, 0, 4096, -4096))
        else:
            re = rng.randint(-scale, scale)
            im = rng.randint(-scale, scale)
        taps.append(((re & 0xFFFF) << 16) | (im & 0xFFFF))
    return taps


def count_halves(pair, taps, ring_h, ring_v):
    """Output parts whose accumulate ends exactly half way, where rounding decides."""
    rings = (ring_h, ring_v)
    alone = not (pair["h_valid"] and pair["v_valid"])
    count = 0
    for pol, side in enumerate(("h", "v")):
        if not pair[side + "_valid"]:
            continue
        for k in range(pair[side + "_length"]):
            acc_re = 0
            acc_im = 0
            for in_pol in ((pol,) if alone else (0, 1)):
                for t in range(12):
                    tap_re, tap_im = xfilter.tap_value(taps[pol * 24 + in_pol * 12 + t])
                    index = (pair[side + "_start"] + 2 * k + t - 4) & 0xFFFFFFFF
                    smp_i, smp_q = xfilter.sample_iq(rings[in_pol][index])
                    acc_re += tap_re * smp_i - tap_im * smp_q
                    acc_im += tap_re * smp_q + tap_im * smp_i
            count += (acc_re & 0x1FFF) == 0x1000
            count += (acc_im & 0x1FFF) == 0x1000
    return count


def pair_word(pair):
    word = 0
    for name, width in (("h_valid", 1), ("v_valid", 1), ("h_start", 32), ("v_start", 32),
                        ("h_length", 10), ("v_length", 10), ("h_id", 14), ("v_id", 14),
                        ("h_uw", 2), ("v_uw", 2)):
        word = (word << width) | (pair[name] & ((1 << width) - 1))
    return word


def main():
    rng = random.Random(SEED)

    # scenario list: (h_length, v_length, v_offset in samples, flags, tap scale)
    # h_length or v_length 0 makes an alone burst.
    plan = [
        (200, 200,    0, SLOW_SAMPLE,        1500),
        (300, 100,  150, SLOW_SAMPLE,        1500),
        (120, 260, -210, 0,                  1500),
        (120,   0,    0, 0,                  3000),
        (  0,  90,    0, 0,                  3000),
        ( 75,   0,    0, PRESSURE,           3000),
        (  0, 130,    0, PRESSURE,           3000),
        (256, 256,   64, PRESSURE,           32767),
        (160, 160,  -30, HALF_TAPS,          0),
        (  0,  64,    0, HALF_TAPS,          0),
        (220, 200,    0, DROPPED | LOSE_EARLY, 1500),
        (512, 512,    0, MEASURE,            1500),
        (512, 512,    0, MEASURE,            1500),
        (512, 512,    0, MEASURE,            1500),
        (512, 512,    0, MEASURE,            1500),
        (512, 512,    0, MEASURE,            1500),
        (512, 512,    0, HOLD | MAY_CUT,     1500),
        (400, 380,   40, LOSE_TIME | MAY_CUT, 1500),
        (300, 300,    0, DROPPED,            1500),
        (  0, 200,    0, PRESSURE,           1500),
        (150, 150,    2, 0,                  1500),
        (200, 200,    0, HOLD_FIRST | MAY_CUT, 1500),
        (150, 150,    0, DROPPED | OVERTAKEN, 1500),
        (160, 200,  300, OVERTAKEN_H,        1500),
        (100, 100,    0, 0,                  1500),
    ]

    pairs = []
    cursor = LEAD
    for h_length, v_length, offset, flags, scale in plan:
        h_start = cursor + max(0, -offset)
        v_start = cursor + max(0, offset)
        pair = dict(h_valid=int(h_length > 0), v_valid=int(v_length > 0),
                    h_start=(BASE + h_start) & 0xFFFFFFFF, v_start=(BASE + v_start) & 0xFFFFFFFF,
                    h_length=h_length, v_length=v_length,
                    h_id=rng.getrandbits(14), v_id=rng.getrandbits(14),
                    h_uw=rng.getrandbits(2), v_uw=rng.getrandbits(2))
        if not h_length:
            pair.update(h_start=0, h_id=0, h_uw=0)
        if not v_length:
            pair.update(v_start=0, v_id=0, v_uw=0)
        end = max(h_start + 2 * h_length, v_start + 2 * v_length) + 8
        # A gap follows the overrun pair, so the capture that runs free during
        # its hold overwrites none of the next pair's samples. The capture runs
        # REACH samples past the first V sample of a pair overtaken on H, and
        # the next pair starts beyond that.
        cursor = end + GAP + (1600 if flags & HOLD else 0)
        if flags & OVERTAKEN_H:
            cursor = max(cursor, v_start - 4 + REACH + GAP)
        pairs.append((pair, flags, scale))
    samples = cursor + 64

    ring_h = {}
    ring_v = {}
    words_h = []
    words_v = []
    for i in range(samples):
        index = (BASE + i) & 0xFFFFFFFF
        ring_h[index] = random_sample(rng)
        ring_v[index] = random_sample(rng)
        words_h.append(ring_h[index])
        words_v.append(ring_v[index])

    saturated = 0
    halves = 0
    pair_lines = []
    meta_lines = []
    tap_lines = []
    beat_lines = []
    for pair, flags, scale in pairs:
        taps = random_taps(rng, scale, flags & HALF_TAPS)
        beats = xfilter.filter_pair(pair, taps, ring_h, ring_v)
        for beat in beats:
            for side in ("h", "v"):
                if beat[side + "_valid"]:
                    for part in xoutput.unpack_symbol(beat[side + "_data"]):
                        saturated += part in (xoutput.SYMBOL_MAX, xoutput.SYMBOL_MIN)
        halves += count_halves(pair, taps, ring_h, ring_v)
        meta_lines.append("%08x%08x%08x" % (flags, len(beat_lines), len(beats)))
        pair_lines.append("%030x" % pair_word(pair))
        tap_lines.extend("%08x" % word for word in taps)
        beat_lines.extend("%025x" % xoutput.beat_word(beat) for beat in beats)

    OUT_DIR.mkdir(exist_ok=True)
    files = {
        "samples_h.hex": ("H sample timeline", ["%06x" % word for word in words_h]),
        "samples_v.hex": ("V sample timeline", ["%06x" % word for word in words_v]),
        "pairs.hex": ("pair records", pair_lines),
        "meta.hex": ("pair flags and beat ranges", meta_lines),
        "taps.hex": ("taps of each pair", tap_lines),
        "beats.hex": ("expected beats", beat_lines),
    }
    for name, (what, lines) in files.items():
        (OUT_DIR / name).write_text(banner(name, what) + "\n".join(lines) + "\n")

    # bursts cut or dropped by overrun: both of a held pair or of a pair
    # overtaken before its first beat, and the H burst of a pair overtaken on H
    overruns = 0
    for pair, flags, scale in pairs:
        if flags & (HOLD | HOLD_FIRST | OVERTAKEN):
            overruns += pair["h_valid"] + pair["v_valid"]
        elif flags & OVERTAKEN_H:
            overruns += 1

    sizes = ("localparam int BASE     = 32'h%08x;\n"
             "localparam int SAMPLES  = %d;\n"
             "localparam int PAIRS    = %d;\n"
             "localparam int BEATS    = %d;\n"
             "localparam int OVERRUNS = %d;\n"
             "localparam int REACH    = %d;\n") % (BASE, samples, len(pairs), len(beat_lines), overruns, REACH)
    (OUT_DIR / "sizes.svh").write_text(banner("sizes.svh", "vector sizes") + "\n" + sizes)
    print("samples %d pairs %d beats %d saturated parts %d exact halves %d"
          % (samples, len(pairs), len(beat_lines), saturated, halves))


if __name__ == "__main__":
    main()
