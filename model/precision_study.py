#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# precision_study.py : fixed-point solve against float64 MMSE
# -----------------------------------------------------------------------------

import argparse
import sys

import numpy as np

from xpic_model import solve
from xpic_model.fixed import pack_sample

# -----------------------------------------------------------------------------
# Scenario
# -----------------------------------------------------------------------------

LEVEL_DBFS   = -12.0
LEAKAGE_DB   = -10.0
DATA_SYMBOLS = 256
SNRS         = (15, 20, 25, 30, 35, 40, 45, 50, 55, 60)
CASES        = (("aligned", 0), ("even", 6), ("odd", 7), ("alone", 0))
PROFILE      = np.array([0.15, 1.0, 0.6, 0.1])
SPAN         = 200 + 2 * (solve.UW_LEN + DATA_SYMBOLS) + 64
QUANTIZATION = 2 / 12   # noise power of rounding both parts to the LSB


def channel(rng):
    """h[p][q][tau] complex, direct paths at unit power, cross paths at the leakage."""
    h = np.zeros((2, 2, 4), complex)
    for p in range(2):
        for q in range(2):
            gain = 1.0 if p == q else 10 ** (LEAKAGE_DB / 20)
            taps = (rng.standard_normal(4) + 1j * rng.standard_normal(4)) * PROFILE
            h[p, q] = gain * taps / np.linalg.norm(taps)
    return h


def scenario(rng, offset, snr_db, uw_h, uw_v, sources=2):
    """Quantized sample streams, true symbols, scaled channel, starts and noise power.
    With one source only H transmits."""
    h = channel(rng)
    starts = (200, 200 + offset)
    rx = np.zeros((2, SPAN), complex)
    sym = [dict(), dict()]
    for q, uw in enumerate((uw_h, uw_v)[:sources]):
        for m in range(-(starts[q] // 2) - 2, (SPAN - starts[q]) // 2 + 2):
            if 0 <= m < solve.UW_LEN:
                a = complex(*uw[m])
            else:
                a = complex(rng.choice([-1, 1]), rng.choice([-1, 1]))
            sym[q][m] = a
            for p in range(2):
                for tau in range(4):
                    n = starts[q] + 2 * m + tau
                    if 0 <= n < SPAN:
                        rx[p, n] += h[p, q, tau] * a
    signal_power = np.mean(np.abs(rx[:, 100:-100]) ** 2)
    noise_power = signal_power / 10 ** (snr_db / 10)
    rx += np.sqrt(noise_power / 2) * (rng.standard_normal(rx.shape) + 1j * rng.standard_normal(rx.shape))
    amplitude = 2048 * 10 ** (LEVEL_DBFS / 20) / np.sqrt(np.mean(np.abs(rx[:, 100:-100]) ** 2))
    rx *= amplitude
    quant = np.clip(np.round(rx.real), -2048, 2047) + 1j * np.clip(np.round(rx.imag), -2048, 2047)
    return h * amplitude, quant, sym, starts, noise_power * amplitude ** 2


# -----------------------------------------------------------------------------
# Float64 reference
# -----------------------------------------------------------------------------

def float_taps(h, starts, noise, out_pol, alone=False):
    """MMSE taps tap[q][t] (plain multiply in the filter) from a float channel.
    Alone, the filter has the taps of out_pol's own path, against its own source."""
    d = [(starts[out_pol] - starts[q]) for q in range(2)]
    vectors = []
    for q_src in ((out_pol,) if alone else range(2)):
        for c in range(-16, 16):
            if (c - d[q_src]) % 2:
                continue
            g = np.zeros(24, complex)
            for q in range(2):
                for t in range(12):
                    tau = t + c
                    if 0 <= tau < 4 and (q == out_pol or not alone):
                        g[q * 12 + t] = h[q, q_src, tau]
            vectors.append(g)
    big = np.array(vectors).T
    keep = [out_pol * 12 + t for t in range(12)] if alone else list(range(24))
    big = big[keep]
    r = big @ big.conj().T + noise * np.eye(len(keep))
    desired = np.zeros(24, complex)
    for q in range(2):
        for t in range(4, 8):
            desired[q * 12 + t] = h[q, out_pol, t - 4]
    w = np.zeros(24, complex)
    w[keep] = np.linalg.solve(r, desired[keep])
    return w.conj().reshape(2, 12)


def float_estimate(quant, starts, uw_h, uw_v, aligned, sources=2):
    uws = (uw_h, uw_v)
    c = np.zeros((2, 2, 4), complex)
    for p in range(2):
        for q in range(2):
            u = np.array([complex(*s) for s in uws[q]])
            for tau in range(4):
                c[p, q, tau] = np.sum(u.conj() * quant[p, starts[q] + 2 * np.arange(64) + tau])
    h = np.zeros((2, 2, 4), complex)
    if aligned:
        g8 = np.linalg.inv(np.array(solve.gram([uw_h, uw_v])))
        for p in range(2):
            v = g8 @ np.concatenate([c[p, 0], c[p, 1]])
            h[p, 0], h[p, 1] = v[:4], v[4:]
    else:
        for q in range(sources):
            g4 = np.linalg.inv(np.array(solve.gram([uws[q]])))
            for p in range(2):
                h[p, q] = g4 @ c[p, q]
    return h


def sinr(taps, quant, sym, starts, out_pol):
    start = starts[out_pol]
    ys = []
    refs = []
    for k in range(solve.UW_LEN, solve.UW_LEN + DATA_SYMBOLS):
        y = 0j
        for q in range(2):
            for t in range(12):
                y += taps[q][t] * quant[q, start + 2 * k + t - 4]
        ys.append(y)
        refs.append(sym[out_pol][k])
    y = np.array(ys)
    a = np.array(refs)
    beta = np.sum(y * a.conj()) / np.sum(np.abs(a) ** 2)
    error = y - beta * a
    return 10 * np.log10(np.abs(beta) ** 2 * np.sum(np.abs(a) ** 2) / np.sum(np.abs(error) ** 2))


# -----------------------------------------------------------------------------
# Study
# -----------------------------------------------------------------------------

def run(trials, seed, quantization=False):
    rng = np.random.default_rng(seed)
    uw_h = solve.make_uw(1)
    uw_v = solve.make_uw(2)
    table = solve.ls_table_words(uw_h, uw_v)
    rows = []
    for case, offset in CASES:
        alone = case == "alone"
        sources = 1 if alone else 2
        outputs = (0,) if alone else (0, 1)
        for snr_db in SNRS:
            results = []
            for _ in range(trials):
                h_true, quant, sym, starts, noise = scenario(rng, offset, snr_db, uw_h, uw_v, sources)
                ring = [dict(), dict()]
                for p in range(2):
                    for n in range(quant.shape[1]):
                        ring[p][n] = pack_sample(int(quant[p, n].real), int(quant[p, n].imag))
                pair = dict(h_valid=1, v_valid=int(not alone), h_start=starts[0], v_start=starts[1],
                            h_length=DATA_SYMBOLS + 64, v_length=DATA_SYMBOLS + 64,
                            h_id=0, v_id=0, h_uw=0, v_uw=0)
                stated = noise + (QUANTIZATION if quantization else 0.0)
                noise_word = min((1 << solve.NOISE_W) - 1, int(round(stated * 2.0 ** solve.NOISE_FRAC)))
                detail = solve.solve_detail(pair, ring[0], ring[1], table, noise_word)
                words = detail["taps"]
                h_est = float_estimate(quant, starts, uw_h, uw_v, offset == 0 and not alone, sources)
                h_model = np.array([[[complex(*tap) / (1 << solve.H_FRAC) for tap in path] for path in row]
                                    for row in detail["h"]])
                for p in outputs:
                    fixed = np.zeros((2, 12), complex)
                    for q in range(2):
                        for t in range(12):
                            word = words[p * 24 + q * 12 + t]
                            re = ((word >> 16) & 0xFFFF) - ((word >> 31) << 16)
                            im = (word & 0xFFFF) - (((word >> 15) & 1) << 16)
                            fixed[q, t] = complex(re, im) / (1 << 13)
                    ideal = sinr(float_taps(h_true, starts, noise, p, alone), quant, sym, starts, p)
                    estimated = sinr(float_taps(h_est, starts, noise, p, alone), quant, sym, starts, p)
                    same = sinr(float_taps(h_model, starts, noise, p, alone), quant, sym, starts, p)
                    quantized = sinr(fixed, quant, sym, starts, p)
                    results.append((ideal, estimated, same, quantized))
            table_row = np.array(results)
            loss = table_row[:, 2] - table_row[:, 3]
            rows.append((case, snr_db, table_row[:, 0].mean(), table_row[:, 1].mean(),
                         table_row[:, 2].mean(), table_row[:, 3].mean(), loss.mean(), loss.max()))
    return rows


def main():
    global LEVEL_DBFS
    parser = argparse.ArgumentParser(description="fixed-point solve against float64 MMSE")
    parser.add_argument("--trials", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--level", type=float, default=LEVEL_DBFS)
    parser.add_argument("--quantization", action="store_true",
                        help="count the samples' quantization noise in NOISE")
    args = parser.parse_args()
    LEVEL_DBFS = args.level
    rows = run(args.trials, args.seed, args.quantization)
    print(f"level {LEVEL_DBFS} dBFS, leakage {LEAKAGE_DB} dB, {args.trials} channels per row, "
          f"{DATA_SYMBOLS} data symbols per output, NOISE at the noise power"
          f"{' with the quantization noise' if args.quantization else ''}")
    print(f"{'case':8} {'SNR':>4} {'true MMSE':>10} {'float est':>10} {'same est':>9} {'fixed':>8} "
          f"{'loss mean':>10} {'loss max':>9}")
    for case, snr_db, ideal, estimated, same, quantized, mean, worst in rows:
        print(f"{case:8} {snr_db:4d} {ideal:10.2f} {estimated:10.2f} {same:9.2f} {quantized:8.2f} "
              f"{mean:10.3f} {worst:9.3f}")
    worst = max(row[7] for row in rows)
    print(f"worst loss {worst:.3f} dB, limit 0.5 dB: {'PASS' if worst < 0.5 else 'FAIL'}")
    return 0 if worst < 0.5 else 1


if __name__ == "__main__":
    sys.exit(main())
