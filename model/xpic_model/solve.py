# -----------------------------------------------------------------------------
# solve.py : bit-exact model of the tap-solve array
# -----------------------------------------------------------------------------

import math

from .fixed import (cmul, conj, pack16, round_shift, sample_iq, saturate,
                    to_signed, unpack16)

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

UW_LEN        = 64
PATH_TAPS     = 12
CHANNEL_TAPS  = 4
DESIRED_DELAY = 4       # first window tap that sees the desired symbol
BAND          = 7       # lower bandwidth of the interleaved 24x24 system
TABLE_WORDS   = 512
PAIR_WORDS    = 128

G_FRAC        = 21      # LS coefficient, 16-bit signed, value = integer / 2^21
H_FRAC        = 4       # channel estimate, 16-bit signed, sample units / 2^4
NOISE_W       = 24      # NOISE register, unsigned
NOISE_FRAC    = 6       # NOISE in units of 2^-6 of the sample power
R_FRAC        = 26      # normalized diagonal stays below 2^26
A_W           = 28      # window entries, Q1.26
A_FRAC        = 26
L_W           = 24      # factor entries, Q0.23
L_FRAC        = 23
M_FRAC        = 23      # reciprocal pivot mantissa, Q0.23
Y_W           = 24      # forward substitution values, Q1.22
Y_FRAC        = 22
W_W           = 24      # back substitution values and solution, Q5.18
W_FRAC        = 18
TAP_W         = 16
TAP_SHIFT     = 7       # tap = conj(w) * 2^-(TAP_SHIFT + ceil(shift / 2))
DESIRED_SHIFT = 13      # right-hand side = h * 2^(DESIRED_SHIFT - floor(shift / 2))
SEED_BITS     = 7

UPDATE_SHIFT  = 2 * L_FRAC - A_FRAC
BORDER_SHIFT  = L_FRAC + Y_FRAC - A_FRAC
NOISE_SHIFT   = 2 * H_FRAC - NOISE_FRAC
LS_SHIFT      = G_FRAC - H_FRAC


# -----------------------------------------------------------------------------
# Unique words and LS tables
# -----------------------------------------------------------------------------

def make_uw(seed):
    """64 QPSK unique-word symbols as (i, q) tuples of +1/-1, from a 32-bit LCG."""
    state = (seed * 2654435761 + 12345) & 0xFFFFFFFF
    symbols = []
    for _ in range(UW_LEN):
        state = (state * 1664525 + 1013904223) & 0xFFFFFFFF
        bits = state >> 30
        symbols.append((-1 if bits & 2 else 1, -1 if bits & 1 else 1))
    return symbols


def uw_words(symbols):
    """Four table words of a unique word, symbol j of a word in bits [2j+1:2j]."""
    words = []
    for w in range(UW_LEN // 16):
        word = 0
        for j in range(16):
            i, q = symbols[16 * w + j]
            word |= ((1 if i < 0 else 0) << (2 * j + 1)) | ((1 if q < 0 else 0) << (2 * j))
        words.append(word)
    return words


def uw_symbols(words):
    """64 (i, q) symbols of four table words."""
    symbols = []
    for word in words:
        for j in range(16):
            symbols.append((-1 if (word >> (2 * j + 1)) & 1 else 1,
                            -1 if (word >> (2 * j)) & 1 else 1))
    return symbols


def gram(words):
    """Gram matrix of the UW correlation for a list of words (floating point, test data)."""
    size = CHANNEL_TAPS * len(words)
    matrix = [[0j] * size for _ in range(size)]
    for a, word_a in enumerate(words):
        for b, word_b in enumerate(words):
            for tau_a in range(CHANNEL_TAPS):
                for tau_b in range(CHANNEL_TAPS):
                    if (tau_a - tau_b) % 2:
                        continue
                    shift = (tau_a - tau_b) // 2
                    total = 0j
                    for k in range(UW_LEN):
                        m = k + shift
                        if 0 <= m < UW_LEN:
                            total += complex(*word_a[k]).conjugate() * complex(*word_b[m])
                    matrix[a * CHANNEL_TAPS + tau_a][b * CHANNEL_TAPS + tau_b] = total
    return matrix


def invert(matrix):
    """Gauss-Jordan inverse of a small complex matrix (floating point, test data)."""
    size = len(matrix)
    work = [row[:] + [1.0 + 0j if i == j else 0j for j in range(size)] for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(work[r][col]))
        work[col], work[pivot] = work[pivot], work[col]
        scale = work[col][col]
        work[col] = [x / scale for x in work[col]]
        for r in range(size):
            if r != col and work[r][col] != 0:
                factor = work[r][col]
                work[r] = [x - factor * y for x, y in zip(work[r], work[col])]
    return [row[size:] for row in work]


def quantize_coefficient(value):
    re = round(value.real * (1 << G_FRAC))
    im = round(value.imag * (1 << G_FRAC))
    if saturate(re, 16) != re or saturate(im, 16) != im:
        raise ValueError("LS coefficient outside the 16-bit format")
    return pack16((re, im))


def ls_table_words(uw_h_symbols, uw_v_symbols):
    """512 table words for four UW pairs.

    uw_h_symbols, uw_v_symbols: either one unique word (64 (i, q) tuples) used for every
    UW pair, or a list of four. Built in floating point and quantized to the 16-bit
    coefficient format (value = integer / 2^21); this is a generator of test tables.
    """
    if isinstance(uw_h_symbols[0], tuple):
        uw_h_symbols = [uw_h_symbols] * 4
    if isinstance(uw_v_symbols[0], tuple):
        uw_v_symbols = [uw_v_symbols] * 4
    words = [0] * TABLE_WORDS
    for pair in range(4):
        base = pair * PAIR_WORDS
        word_h = uw_h_symbols[pair]
        word_v = uw_v_symbols[pair]
        joint = invert(gram([word_h, word_v]))
        for row in range(8):
            for col in range(8):
                words[base + row * 8 + col] = quantize_coefficient(joint[row][col])
        for offset, word in ((64, word_h), (80, word_v)):
            single = invert(gram([word]))
            for row in range(4):
                for col in range(4):
                    words[base + offset + row * 4 + col] = quantize_coefficient(single[row][col])
        for offset, word in ((96, word_h), (100, word_v)):
            for w, value in enumerate(uw_words(word)):
                words[base + offset + w] = value
    return words


# -----------------------------------------------------------------------------
# Reciprocal square root
# -----------------------------------------------------------------------------

def seed_table():
    """(3/2 y, y^3 / 2) for y = 1/sqrt(x), x = (index + 0.5) / 32, index 32..127,
    in Q1.15 and Q0.17."""
    table = {}
    for index in range(1 << (SEED_BITS - 2), 1 << SEED_BITS):
        y = 1 / math.sqrt((index + 0.5) / (1 << (SEED_BITS - 2)))
        table[index] = (round(1.5 * y * (1 << 15)), round(y ** 3 / 2 * (1 << 17)))
    return table


SEED = seed_table()


def rsqrt(value):
    """(mantissa, exponent) of 1/sqrt(value / 2^26) for a positive Q1.26 value.

    mantissa is Q0.23 in (0.5, 1), and 1/sqrt = mantissa * 2^exponent. The seed
    gives a first Newton step in one product, y1 = 3/2 y - x (y^3 / 2); a second
    full step follows.
    """
    exponent = 0
    norm = value
    while norm < (1 << A_FRAC):
        norm <<= 2
        exponent += 1
    three_halves, cube = SEED[norm >> (A_FRAC + 2 - SEED_BITS)]
    y1 = three_halves - round_shift(norm * cube, A_FRAC + 2)
    root = round_shift(norm * y1, 15)
    step = round_shift((3 << (A_FRAC + 15)) - root * y1, 15)
    mantissa = round_shift(y1 * step, 15 + A_FRAC + 1 - M_FRAC)
    return min(mantissa, (1 << M_FRAC) - 1), exponent


# -----------------------------------------------------------------------------
# Lane operations
# -----------------------------------------------------------------------------

def scale(value, mantissa, shift, width):
    """Complex value times a real mantissa, rounded down by shift bits and saturated."""
    return (saturate(round_shift(value[0] * mantissa, shift), width),
            saturate(round_shift(value[1] * mantissa, shift), width))


def subtract(value, product, shift, width):
    """value - product / 2^shift, rounded half up and saturated."""
    half = 1 << (shift - 1)
    return (saturate(((value[0] << shift) + half - product[0]) >> shift, width),
            saturate(((value[1] << shift) + half - product[1]) >> shift, width))


# -----------------------------------------------------------------------------
# UW correlation and LS correction
# -----------------------------------------------------------------------------

def correlate(ring, start, symbols):
    """c[tau] = sum_k conj(u[k]) r[start + 2k + tau], exact."""
    taps = []
    for tau in range(CHANNEL_TAPS):
        re = 0
        im = 0
        for k in range(UW_LEN):
            i, q = sample_iq(ring[(start + 2 * k + tau) & 0xFFFFFFFF])
            u_i, u_q = symbols[k]
            re += u_i * i + u_q * q
            im += u_i * q - u_q * i
        taps.append((re, im))
    return taps


def correct(ls_words, address, size, vector):
    """Channel estimate, Q11.4, of a size x size correction at address applied to vector."""
    out = []
    for row in range(size):
        re = 1 << (LS_SHIFT - 1)
        im = 1 << (LS_SHIFT - 1)
        for col in range(size):
            product = cmul(unpack16(ls_words[address + row * size + col]), vector[col])
            re += product[0]
            im += product[1]
        out.append((saturate(re >> LS_SHIFT, 16), saturate(im >> LS_SHIFT, 16)))
    return out


def estimate(pair, rings, ls_words):
    """Channel estimates h[p][q][tau] (receive p, transmit word q); absent paths are 0."""
    valid = (pair["h_valid"], pair["v_valid"])
    starts = (pair["h_start"], pair["v_start"])
    bases = (pair["h_uw"] * PAIR_WORDS, pair["v_uw"] * PAIR_WORDS)
    words = [uw_symbols(ls_words[bases[0] + 96:bases[0] + 100]),
             uw_symbols(ls_words[bases[1] + 100:bases[1] + 104])]
    zero = [(0, 0)] * CHANNEL_TAPS
    h = [[zero, zero], [zero, zero]]
    if valid[0] and valid[1]:
        c = [[correlate(rings[p], starts[q], words[q]) for q in range(2)] for p in range(2)]
        if aligned(pair):
            for p in range(2):
                joint = correct(ls_words, bases[0], 8, c[p][0] + c[p][1])
                h[p] = [joint[:4], joint[4:]]
        else:
            for p in range(2):
                for q in range(2):
                    h[p][q] = correct(ls_words, bases[q] + 64 + 16 * q, 4, c[p][q])
    else:
        p = 0 if valid[0] else 1
        h[p][p] = correct(ls_words, bases[p] + 64 + 16 * p, 4,
                          correlate(rings[p], starts[p], words[p]))
    return h


def aligned(pair):
    return bool(pair["h_valid"] and pair["v_valid"] and pair["h_start"] == pair["v_start"]
                and pair["h_uw"] == pair["v_uw"])


# -----------------------------------------------------------------------------
# MMSE system
# -----------------------------------------------------------------------------

def index_map(size, alone_pol):
    """(pol, tap) of each system index: interleaved for a pair, one path alone."""
    if size == 24:
        return [(i & 1, i >> 1) for i in range(24)]
    return [(alone_pol, i) for i in range(12)]


def system(h, sources, parity, index):
    """Band of R (i - j = 0..BAND), exact, h squared units (2^-8 sample power)."""
    size = len(index)
    band = {}
    for i in range(size):
        q1, t1 = index[i]
        for j in range(max(0, i - BAND), i + 1):
            q2, t2 = index[j]
            re = 0
            im = 0
            for source in sources:
                for tau1 in range(CHANNEL_TAPS):
                    if (tau1 - t1 - parity[source]) % 2:
                        continue
                    tau2 = tau1 + t2 - t1
                    if 0 <= tau2 < CHANNEL_TAPS:
                        product = cmul(h[q1][source][tau1], conj(h[q2][source][tau2]))
                        re += product[0]
                        im += product[1]
            band[(i, j)] = (re, im)
    return band


def normalize(band, size, noise):
    """Add the noise and shift the band so its largest diagonal is below 2^26.

    Returns the band, the shift and the pivot floor, the normalized noise or 1.
    """
    for i in range(size):
        re, im = band[(i, i)]
        band[(i, i)] = (re + (noise << NOISE_SHIFT), im)
    top = max(band[(i, i)][0] for i in range(size))
    shift = max(0, top.bit_length() - R_FRAC)
    floor = max(1, round_shift(noise << NOISE_SHIFT, shift))
    return {key: (round_shift(v[0], shift), round_shift(v[1], shift)) for key, v in band.items()}, shift, floor


def desired(h, out_pol, index, shift):
    """Right-hand side of output out_pol in the window format Q1.26."""
    out = []
    for q, t in index:
        tau = t - DESIRED_DELAY
        if 0 <= tau < CHANNEL_TAPS:
            re, im = h[q][out_pol][tau]
            out.append((re << (DESIRED_SHIFT - shift // 2), im << (DESIRED_SHIFT - shift // 2)))
        else:
            out.append((0, 0))
    return out


# -----------------------------------------------------------------------------
# Banded Cholesky with bordered right-hand sides, back substitution
# -----------------------------------------------------------------------------

def factor(band, size, rhs, floor):
    """Right-looking band Cholesky, R = L L^H, with each RHS carried as a border row.

    A pivot below the floor is taken at the floor, since every pivot of the
    regularized system is at least the noise. Returns (L band, inverse pivots
    (mantissa, exponent), y per RHS) where L y = rhs.
    """
    work = dict(band)
    border = [list(vector) for vector in rhs]
    factor_band = {}
    pivots = []
    ys = [[None] * size for _ in rhs]
    for j in range(size):
        pivot = work[(j, j)][0]
        mantissa, exponent = rsqrt(pivot if pivot > floor else floor)
        pivots.append((mantissa, exponent))
        rows = range(j + 1, min(j + BAND, size - 1) + 1)
        for i in rows:
            factor_band[(i, j)] = scale(work[(i, j)], mantissa, A_FRAC + M_FRAC - L_FRAC - exponent, L_W)
        for b in range(len(rhs)):
            ys[b][j] = scale(border[b][j], mantissa, A_FRAC + M_FRAC - Y_FRAC - exponent, Y_W)
        for i in rows:
            for c in range(j + 1, i + 1):
                product = cmul(factor_band[(i, j)], conj(factor_band[(c, j)]))
                work[(i, c)] = subtract(work[(i, c)], product, UPDATE_SHIFT, A_W)
        for b in range(len(rhs)):
            for c in rows:
                product = cmul(factor_band[(c, j)], ys[b][j])
                border[b][c] = subtract(border[b][c], product, BORDER_SHIFT, A_W)
    return factor_band, pivots, ys


def back_substitute(factor_band, pivots, y, size):
    """Solve L^H w = y from the last row up, Q5.18."""
    work = [(round_shift(v[0], Y_FRAC - W_FRAC), round_shift(v[1], Y_FRAC - W_FRAC)) for v in y]
    w = [None] * size
    for j in range(size - 1, -1, -1):
        mantissa, exponent = pivots[j]
        w[j] = scale(work[j], mantissa, M_FRAC - exponent, W_W)
        for i in range(max(0, j - BAND), j):
            product = cmul(conj(factor_band[(j, i)]), w[j])
            work[i] = subtract(work[i], product, L_FRAC, W_W)
    return w


def taps_of(w, shift):
    shift_w = TAP_SHIFT + (shift + 1) // 2
    return [(saturate(round_shift(v[0], shift_w), TAP_W),
             saturate(round_shift(-v[1], shift_w), TAP_W)) for v in w]


# -----------------------------------------------------------------------------
# Pair
# -----------------------------------------------------------------------------

def plan(pair):
    """Systems to solve: list of (outputs, sources, parity, size, alone_pol)."""
    if pair["h_valid"] and pair["v_valid"]:
        odd = (pair["h_start"] - pair["v_start"]) & 1
        if odd:
            return [((0,), (0, 1), (0, 1), 24, None), ((1,), (0, 1), (1, 0), 24, None)]
        return [((0, 1), (0, 1), (0, 0), 24, None)]
    pol = 0 if pair["h_valid"] else 1
    parity = (0, 0)
    return [((pol,), (pol,), parity, 12, pol)]


def solve_detail(pair, ring_h, ring_v, ls_words, noise):
    """Taps and the intermediate values of one pair (dict)."""
    h = estimate(pair, (ring_h, ring_v), ls_words)
    taps = [(0, 0)] * 48
    systems = []
    for outputs, sources, parity, size, alone_pol in plan(pair):
        index = index_map(size, alone_pol)
        band, shift, floor = normalize(system(h, sources, parity, index), size, noise)
        rhs = [desired(h, p, index, shift) for p in outputs]
        factor_band, pivots, ys = factor(band, size, rhs, floor)
        solutions = []
        for p, y in zip(outputs, ys):
            w = back_substitute(factor_band, pivots, y, size)
            solutions.append(w)
            for i, value in enumerate(taps_of(w, shift)):
                q, t = index[i]
                taps[p * 24 + q * 12 + t] = value
        systems.append(dict(outputs=outputs, shift=shift, floor=floor, band=band, rhs=rhs,
                            factor=factor_band, pivots=pivots, ys=ys, w=solutions))
    return dict(h=h, taps=[pack16(t) for t in taps], systems=systems)


def solve_pair(pair, ring_h, ring_v, ls_words, noise):
    """48 tap words {re16, im16} Q2.13 of a pair record (dict with the pair_t field names).

    ring_h, ring_v map a continuous sample index to its 24-bit sample word {I, Q}.
    ls_words: the 512 words of the active LS table. noise: NOISE register, sample power
    in units of 2^-6. Tap index = out_pol * 24 + in_pol * 12 + t; taps of an absent
    output or path are 0.
    """
    return solve_detail(pair, ring_h, ring_v, ls_words, noise)["taps"]
