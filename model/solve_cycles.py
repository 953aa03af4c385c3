#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# solve_cycles.py : cycle model of the tap-solve schedule
# -----------------------------------------------------------------------------
"""Cycles from the acceptance of a pair record to commit_valid, phase by phase,
from the port and dependency limits of the sequencer's static schedule."""

import argparse
import math
import pathlib
import re
import sys

# -----------------------------------------------------------------------------
# Schedule constants, as in xpic_solve_seq.sv
# -----------------------------------------------------------------------------

LAT     = 5      # lane issue to first dependent issue
RSQRT   = 8      # reciprocal square root, accumulator to mantissa
F_SOPS  = 9      # scale operations per factor step (7 rows, 2 borders)
F_AOPS  = 28     # window updates per factor step
F_UOPS  = 42     # window and border updates per factor step
B_UOPS  = 14     # border updates per substitution step
ROW     = 8      # band entries read into the window per factor step
L_READS = 7      # factor entries read per substitution step
UW_READ = 11     # unique-word reads, eight words and the read latency
CORR_TAIL = 12   # last sample request to the last correlation written
LS_TAIL = 8      # last LS coefficient read to the last estimate
BAND_TAIL = 5    # last band term to the next phase
TAP_FIRST = 4    # first tap read to tap_valid
TAPS    = 48
BUDGET  = 19125


def ceil_div(a, b):
    return -(-a // b)


def a_op(r, c):
    return r * (r - 1) // 2 + c - 1


def factor_period(lanes):
    """Step period of the factorization and the limit that sets it."""
    ustart = max(LAT, ceil_div(F_SOPS, lanes))
    write = ceil_div(F_SOPS, lanes) + LAT - 1

    def uissue(o):
        return ustart + o // lanes

    def consume(c):
        return 6 // lanes if c == 0 else uissue(a_op(7, c)) + 3

    # one band entry a cycle, each once its old window entry has been read,
    # issued within the step and in the window before the next step reads it
    row_read = -1
    row_ready = 0
    for k in range(ROW):
        row_read = max(row_read + 1, consume(k) - 3)
        row_ready = max(row_ready, row_read + 4 - consume(k))
    limits = {
        "pivot chain": ustart + LAT - 1 + RSQRT,
        "lane occupancy": ustart + ceil_div(F_UOPS, lanes),
        "border load delay": uissue(F_UOPS - 1),
        "row load (port 1)": row_read + 1,
        "row in window": row_ready,
        "factor writes (port 0)": write + 9,
    }
    for r in range(1, 7):
        limits[f"row {r} read"] = max(limits.get(f"row {r} read", 0),
                                      uissue(a_op(r + 1, 1)) + LAT - (r - 1) // lanes)
    for b in range(2):
        limits[f"border {b} read"] = uissue(F_AOPS + 7 * b) + LAT - (7 + b) // lanes
        for c in range(1, 7):
            key = "border update order"
            value = uissue(F_AOPS + 7 * b + c) + LAT - uissue(F_AOPS + 7 * b + c - 1) - 3
            limits[key] = max(limits.get(key, 0), value)
    for r in range(1, 7):
        for c in range(1, r + 1):
            key = "window update order"
            value = uissue(a_op(r + 1, c + 1)) + LAT - uissue(a_op(r, c)) - 3
            limits[key] = max(limits.get(key, 0), value)
    period = max(limits.values())
    reason = max(limits, key=limits.get)
    return period, reason


def two_ports(lanes):
    """From three lanes on, a substitution step reads on both ports."""
    return lanes > 2


def inv_read(lanes):
    """Read cycle of the next pivot, beside the last factor entry or after it."""
    return L_READS // 2 if two_ports(lanes) else L_READS


def back_start(lanes):
    """First update issue of a substitution step: factor entry t, read in cycle
    (t - 1) // 2 on two ports or t - 1 on one, is in its register four cycles
    later for its first update."""
    start = LAT
    for t in range(1, L_READS + 1):
        read = (t - 1) // 2 if two_ports(lanes) else t - 1
        start = max(start, read + 4 - (2 * t - 2) // lanes)
    return start


def back_period(lanes):
    """Step period of the back substitution and the limit that sets it."""
    ustart = back_start(lanes)

    def uissue(o):
        return ustart + o // lanes

    # factor row and next pivot, then the solution entries, the second on
    # port 0 once the tap writes of cycles LAT and LAT + 1 have passed, or on
    # port 1 after the first
    first = max(inv_read(lanes) + 1, uissue(B_UOPS - 2))
    if two_ports(lanes):
        yread = max(first, inv_read(lanes) + 1, LAT + 2, uissue(B_UOPS - 1))
    else:
        yread = max(first + 1, uissue(B_UOPS - 1))
    limits = {
        "next pivot": inv_read(lanes) + 5,
        "pivot chain": uissue(1) + LAT,
        "lane occupancy": ustart + ceil_div(B_UOPS, lanes),
        "solution load": yread + 1,
    }
    for o in range(B_UOPS - 2):
        key = "border update order"
        limits[key] = max(limits.get(key, 0), uissue(o + 2) + LAT - uissue(o) - 3)
    period = max(limits.values())
    return period, max(limits, key=limits.get)


# -----------------------------------------------------------------------------
# Pair latency
# -----------------------------------------------------------------------------

def phases(lanes, case):
    """List of (phase, cycles) for case 'aligned', 'even', 'odd' or 'alone'."""
    paired = case != "alone"
    size = 24 if paired else 12
    combos = 4 if paired else 1
    ls_terms = 64 if case == "aligned" else (32 if paired else 16)
    diag_terms = 8 if paired else 2
    band_terms = 64 if paired else 16
    systems = 2 if case == "odd" else 1
    factor, _ = factor_period(lanes)
    back, _ = back_period(lanes)
    out = [("UW words", UW_READ), ("correlation", combos * 64 + CORR_TAIL), ("LS correction", ls_terms + LS_TAIL)]
    for s in range(systems):
        tag = f" {s}" if systems > 1 else ""
        out.append(("band diagonal" + tag, diag_terms + BAND_TAIL))
        out.append(("band pattern" + tag, band_terms + BAND_TAIL))
        out.append(("factorization" + tag, (size + 8) * factor))
        out.append(("back substitution" + tag, (size + 8) * back))
    out.append(("tap stream", TAP_FIRST + TAPS))
    return out


def latency(lanes, case):
    return sum(cycles for _, cycles in phases(lanes, case))


def first_tap(lanes, case):
    return latency(lanes, case) - TAPS


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def check(log, lanes):
    """Compare the model with the FIGURE lines of a unit-test log, items without stalls."""
    pattern = re.compile(r"FIGURE solve_cycles item (\d+) +(\w+) (\d+) first tap (\d+) +free")
    worst = 0.0
    rows = 0
    with open(log) as handle:
        for line in handle:
            match = pattern.search(line)
            if not match:
                continue
            item, case, _, measured = int(match[1]), match[2], int(match[3]), int(match[4])
            model = first_tap(lanes, case)
            error = 100.0 * (model - measured) / measured
            print(f"item {item:2d} {case:8} measured first tap {measured:5d} model {model:5d} ({error:+.2f} %)")
            worst = max(worst, abs(error))
            rows += 1
    if rows == 0:
        print("no FIGURE lines in", log)
        return 1
    print(f"largest difference {worst:.2f} %")
    return 0 if worst < 3.0 else 1


def package_lanes():
    """N as set in the package, for the default of the options."""
    path = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "xpic_pkg.sv"
    match = re.search(r"localparam int LANES\s*=\s*(\d+);", path.read_text())
    if not match:
        raise SystemExit(f"no LANES in {path}")
    return int(match[1])


def main():
    lanes_n = package_lanes()
    parser = argparse.ArgumentParser(description="cycle model of the tap solve")
    parser.add_argument("--detail", type=int, default=lanes_n, help="print phases at this N")
    parser.add_argument("--check", help="unit-test log to compare against")
    parser.add_argument("--lanes", type=int, default=lanes_n // 2, help="solve lanes of that log")
    args = parser.parse_args()

    print("Solve latency, pair accepted to commit_valid, in clk_core cycles (budget 19,125/N)")
    print(f"{'N':>3} {'lanes':>5} {'factor step':>11} {'back step':>9} {'aligned':>8} {'even':>6} "
          f"{'odd':>6} {'alone':>6} {'budget':>7}  result")
    failed = False
    for n in (4, 6, 8, 12):
        lanes = n // 2
        budget = math.floor(BUDGET / n)
        values = [latency(lanes, case) for case in ("aligned", "even", "odd", "alone")]
        ok = max(values) <= budget
        failed |= not ok
        print(f"{n:3d} {lanes:5d} {factor_period(lanes)[0]:11d} {back_period(lanes)[0]:9d} "
              f"{values[0]:8d} {values[1]:6d} {values[2]:6d} {values[3]:6d} {budget:7d}  "
              f"{'meets' if ok else 'misses by ' + str(max(values) - budget)}")

    lanes = args.detail // 2
    print()
    print(f"Phases at N = {args.detail}: factor step {factor_period(lanes)[0]} cycles "
          f"({factor_period(lanes)[1]}), back step {back_period(lanes)[0]} cycles "
          f"({back_period(lanes)[1]})")
    print(f"{'phase':22} {'aligned':>8} {'odd':>6} {'alone':>6}")
    table = {case: phases(lanes, case) for case in ("aligned", "odd", "alone")}
    for name, _ in table["odd"]:
        row = []
        for case in ("aligned", "odd", "alone"):
            cycles = dict(table[case])
            if name in cycles:
                row.append(str(cycles[name]))
            elif name.endswith(" 0") and name[:-2] in cycles:
                row.append(str(cycles[name[:-2]]))
            else:
                row.append("")
        print(f"{name:22} {row[0]:>8} {row[1]:>6} {row[2]:>6}")
    print(f"{'total':22} {latency(lanes, 'aligned'):8d} {latency(lanes, 'odd'):6d} {latency(lanes, 'alone'):6d}")

    status = 0
    if args.check:
        print()
        status = check(args.check, args.lanes)
    return status


if __name__ == "__main__":
    sys.exit(main())
