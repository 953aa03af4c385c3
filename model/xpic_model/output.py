# -----------------------------------------------------------------------------
# output.py : output tags and symbol beat packing
# -----------------------------------------------------------------------------

SYMBOL_W = 16
SYMBOL_MAX = (1 << (SYMBOL_W - 1)) - 1
SYMBOL_MIN = -(1 << (SYMBOL_W - 1))


def tag(burst_id, alone, drop):
    """Output tag {drop, alone, id[13:0]} as an int."""
    return (int(bool(drop)) << 15) | (int(bool(alone)) << 14) | (burst_id & 0x3FFF)


def pack_symbol(i, q):
    """Symbol word {I[15:0], Q[15:0]} from signed ints."""
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_symbol(word):
    """Signed (i, q) of a symbol word."""
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


def empty_beat():
    """A beat with neither polarization valid; fields of an absent side stay 0."""
    return dict(h_valid=0, h_data=0, h_last=0, h_tag=0,
                v_valid=0, v_data=0, v_last=0, v_tag=0)


def beat_word(beat):
    """The 100-bit beat {h_valid, h_last, h_tag, h_data, v_valid, v_last, v_tag, v_data}
    with the fields of an absent side forced to 0, as one int for vector files."""
    word = 0
    for side in ("h", "v"):
        valid = beat[side + "_valid"]
        word = (word << 1) | valid
        word = (word << 1) | (beat[side + "_last"] if valid else 0)
        word = (word << 16) | (beat[side + "_tag"] if valid else 0)
        word = (word << 32) | (beat[side + "_data"] if valid else 0)
    return word
