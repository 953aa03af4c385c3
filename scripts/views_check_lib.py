#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_check_lib.py : port slacks of the timing models against flat timing
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# The model may read at most this much more slack than flat timing, and at
# most the pessimism of its mode less. The shift models relate every arc to
# clk_core and read up to 0.22 ns less slack on the pclk and clk_smp paths.
OPTIMISM_NS = 0.025
PESSIMISM_NS = {"func": 0.05, "shift": 0.25}

# In the functional mode the resets are bounded by set_max_delay from their
# ports, which the model does not carry: their arcs are reported, not held.
UNMODELLED = {"func": ("rst_core_n", "rst_smp_n", "rst_apb_n")}


def read_ports(path):
    ports = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "port":
            continue
        if len(fields) != 5:
            sys.exit(f"views_check_lib: {path}: unreadable line '{line}'")
        ports[fields[1]] = tuple(None if value == "none" else float(value) for value in fields[3:5])
    if not ports:
        sys.exit(f"views_check_lib: {path} has no ports")
    return ports


def check_pair(mode, corner, flat_path, model_path):
    flat = read_ports(flat_path)
    model = read_ports(model_path)
    faults = []
    if set(flat) != set(model):
        faults.append(f"ports differ: {sorted(set(flat) ^ set(model))}")
    spread = {"setup": [0.0, 0.0, "", ""], "hold": [0.0, 0.0, "", ""]}
    for port in sorted(set(flat) & set(model)):
        for index, side in enumerate(("setup", "hold")):
            expected, found = flat[port][index], model[port][index]
            if port in UNMODELLED.get(mode, ()):
                if expected is not None and found is not None:
                    print(f"  {mode} {corner} {port} {side}: flat {expected:.4f}, model {found:.4f} (not held)")
                continue
            if (expected is None) != (found is None):
                faults.append(f"{port} {side}: flat {expected}, model {found}")
                continue
            if expected is None:
                continue
            gap = found - expected
            low, high = spread[side][0], spread[side][1]
            if gap < low:
                spread[side][0], spread[side][2] = gap, port
            if gap > high:
                spread[side][1], spread[side][3] = gap, port
            if gap > OPTIMISM_NS or gap < -PESSIMISM_NS[mode]:
                faults.append(f"{port} {side}: flat {expected:.4f}, model {found:.4f} ({gap:+.4f})")
    counted = sum(value is not None for values in flat.values() for value in values)
    for side, (low, high, low_port, high_port) in spread.items():
        print(f"{mode:6} {corner:3} {side:5} model minus flat {low:+.4f} ({low_port or '-'}) "
              f"to {high:+.4f} ({high_port or '-'})")
    return counted, faults


def check(pairs):
    failures = 0
    for mode, corner, flat_path, model_path in pairs:
        counted, faults = check_pair(mode, corner, flat_path, model_path)
        for fault in faults:
            print(f"  {mode} {corner} FAULT {fault}")
        failures += len(faults)
    if failures:
        print(f"views_check_lib: FAIL, {failures} port slacks outside +{OPTIMISM_NS} and -pessimism ns")
        return 1
    print(f"views_check_lib: PASS, {len(pairs)} models within +{OPTIMISM_NS} ns and "
          f"-{PESSIMISM_NS['func']} (func), -{PESSIMISM_NS['shift']} (shift) ns of flat timing")
    return 0


def make_bad(source, target, library):
    """A model of one corner that holds another corner's delays."""
    text = Path(source).read_text()
    bad, count = re.subn(r"^library \(\S+\) \{", f"library ({library}) {{", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"views_check_lib: {source} has no library line")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(bad)
    print(f"views_check_lib: {target} is {source} named {library}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=4, action="append", default=[],
                        metavar=("MODE", "CORNER", "FLAT", "MODEL"))
    parser.add_argument("--make-bad", nargs=3, metavar=("LIB", "OUT", "LIBRARY"))
    args = parser.parse_args()
    if args.make_bad:
        return make_bad(*args.make_bad)
    if not args.pair:
        sys.exit("views_check_lib: nothing to compare")
    return check(args.pair)


if __name__ == "__main__":
    sys.exit(main())
