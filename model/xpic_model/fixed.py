# -----------------------------------------------------------------------------
# fixed.py : fixed-point helpers shared by the unit models
# -----------------------------------------------------------------------------


def wrap(value, width):
    """Two's complement wrap of an int to width bits."""
    mask = (1 << width) - 1
    value &= mask
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    """Clamp an int to the signed range of width bits."""
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    """Arithmetic right shift by shift >= 0, rounding half up."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def to_signed(field, width):
    """Signed value of an unsigned bit field."""
    return field - (1 << width) if field >> (width - 1) else field


def cmul(a, b):
    """Exact complex product of (re, im) int pairs."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def pack16(value):
    """Word {re[15:0], im[15:0]} of a complex int pair."""
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def unpack16(word):
    """Signed (re, im) of a {re[15:0], im[15:0]} word."""
    return (to_signed((word >> 16) & 0xFFFF, 16), to_signed(word & 0xFFFF, 16))


def sample_iq(word):
    """Signed (i, q) of a 24-bit sample word {I[11:0], Q[11:0]}."""
    return (to_signed((word >> 12) & 0xFFF, 12), to_signed(word & 0xFFF, 12))


def pack_sample(i, q):
    """24-bit sample word of signed 12-bit ints."""
    return ((i & 0xFFF) << 12) | (q & 0xFFF)
