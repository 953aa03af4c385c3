# -----------------------------------------------------------------------------
# filter.py : bit-exact model of the canceller filter
# -----------------------------------------------------------------------------

from . import fixed
from . import output

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

SAMPLE_W = 12
TAP_W = 16
TAP_FRAC = 13
SYMBOL_W = 16
PATH_TAPS = 12
WIN_OFFSET = -4


def sample_iq(word):
    """Signed (i, q) of a 24-bit sample word {I[11:0], Q[11:0]}."""
    return (fixed.to_signed((word >> SAMPLE_W) & 0xFFF, SAMPLE_W),
            fixed.to_signed(word & 0xFFF, SAMPLE_W))


def tap_value(word):
    """Signed (re, im) of a tap word {re[15:0], im[15:0]}, Q2.13."""
    return (fixed.to_signed((word >> TAP_W) & 0xFFFF, TAP_W),
            fixed.to_signed(word & 0xFFFF, TAP_W))


def scale(acc):
    """Accumulate to output units: rounded half up at 2^-13, saturated to 16 bits."""
    return fixed.saturate(fixed.round_shift(acc, TAP_FRAC), SYMBOL_W)


# -----------------------------------------------------------------------------
# One output symbol
# -----------------------------------------------------------------------------

def filter_symbol(out_pol, k, pair, taps, rings):
    """Symbol k of the burst on out_pol (0 = H, 1 = V) as a 32-bit word.

    taps: 48 tap words (index out_pol*24 + in_pol*12 + t). rings: (ring_h, ring_v), each
    mapping a continuous sample index (mod 2^32) to its 24-bit sample word. An alone burst
    uses only its own path's 12 taps. The accumulate is rounded half up at 2^-13 and
    saturated to 16 bits.
    """
    start = pair["h_start"] if out_pol == 0 else pair["v_start"]
    alone = not (pair["h_valid"] and pair["v_valid"])
    in_pols = (out_pol,) if alone else (0, 1)
    acc_re = 0
    acc_im = 0
    for in_pol in in_pols:
        for t in range(PATH_TAPS):
            tap_re, tap_im = tap_value(taps[out_pol * 24 + in_pol * 12 + t])
            index = (start + 2 * k + t + WIN_OFFSET) & 0xFFFFFFFF
            smp_i, smp_q = sample_iq(rings[in_pol][index])
            acc_re += tap_re * smp_i - tap_im * smp_q
            acc_im += tap_re * smp_q + tap_im * smp_i
    return output.pack_symbol(scale(acc_re), scale(acc_im))


# -----------------------------------------------------------------------------
# Beats of a pair
# -----------------------------------------------------------------------------

def cut_pair(pair, taps, ring_h, ring_v, last_symbol_h=None, last_symbol_v=None):
    """Beats of a pair whose bursts may be cut short.

    last_symbol_h/v: None for a burst that runs to its length, else the beat index at which
    the cut burst ends. That beat carries data 0, last = 1 and the drop flag; the beats before
    it are the normal symbols. A pair dropped before its first beat has no beats at all.
    """
    rings = (ring_h, ring_v)
    alone = not (pair["h_valid"] and pair["v_valid"])
    ends = []
    for side, cut in (("h", last_symbol_h), ("v", last_symbol_v)):
        if not pair[side + "_valid"]:
            ends.append(None)
        elif cut is None:
            ends.append((pair[side + "_length"], False))
        else:
            if not 0 <= cut < pair[side + "_length"]:
                raise ValueError("cut point outside the burst")
            ends.append((cut + 1, True))
    count = max(end[0] for end in ends if end is not None)
    beats = []
    for k in range(count):
        beat = output.empty_beat()
        for pol, side in enumerate(("h", "v")):
            if ends[pol] is None or k >= ends[pol][0]:
                continue
            length, cut = ends[pol]
            last = k == length - 1
            drop = cut and last
            beat[side + "_valid"] = 1
            beat[side + "_last"] = int(last)
            beat[side + "_tag"] = output.tag(pair[side + "_id"], alone, drop)
            beat[side + "_data"] = 0 if drop else filter_symbol(pol, k, pair, taps, rings)
        beats.append(beat)
    return beats


def filter_pair(pair, taps, ring_h, ring_v):
    """Beats of a pair (dict with the pair_t field names) under the output beat rule."""
    return cut_pair(pair, taps, ring_h, ring_v)
