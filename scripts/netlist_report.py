#!/usr/bin/env python3
"""Cells of a synthesized netlist by unit, by cell family and drive strength.

Usage: netlist_report.py NETLIST [NETLIST ...]

The netlist is flat: registers keep their unit's path in their names, the
gates between them do not. Each gate is given the unit of the registers that
it feeds, found by a breadth-first walk backwards from every register and
memory input, so that a gate belongs to the unit of the nearest register
that reads it. Gates that feed only output ports count as "ports".

With several netlists, one column each, so that builds can be compared.
"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SEQUENTIAL = re.compile(r"__(s?e?dfx|s?e?dfr|s?e?dfs|s?e?dfb|dfrtp|dfstp|dfxtp|dfxbp|edfxtp|sdf|df|dl|sdlclkp|dlclkp)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}


def unit_of(name):
    """Two levels of the hierarchy, such as u_capture.u_fifo_h."""
    name = name.lstrip("\\").strip()
    parts = name.split(".")
    if len(parts) < 2:
        return None
    keep = parts[:2] if len(parts) > 2 else parts[:1]
    return ".".join(re.sub(r"\[.*", "", p) for p in keep)


def read(path):
    text = open(path).read()
    body = text.split(";")
    cells = {}
    for statement in body:
        statement = statement.strip()
        if not statement or not statement.startswith("sky130") and not statement.startswith("\\sky130"):
            continue
        m = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not m:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        master, name, pins = m.groups()
        cells[name] = (master, dict(PIN.findall(pins)))
    if not cells:
        raise SystemExit(f"{path}: no cells read")
    return cells


def family_and_drive(master):
    short = master.split("__", 1)[-1]
    m = re.match(r"(.*)_(\d+)$", short)
    return (m.group(1), int(m.group(2))) if m else (short, 0)


def report(path):
    cells = read(path)
    driver = {}
    readers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                readers[net].append(name)
    label = {}
    queue = collections.deque()
    for name, (master, pins) in cells.items():
        if SEQUENTIAL.search(master) or "sram" in master:
            unit = unit_of(name) or "top"
            label[name] = unit
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and net in driver:
                    queue.append((driver[net], unit))
    while queue:
        name, unit = queue.popleft()
        if name in label:
            continue
        label[name] = unit
        for pin, net in cells[name][1].items():
            if pin not in OUTPUT_PINS and net in driver and driver[net] not in label:
                queue.append((driver[net], unit))
    units = collections.Counter()
    for name in cells:
        units[label.get(name, "ports")] += 1
    families = collections.Counter()
    for master, _ in cells.values():
        families[family_and_drive(master)] += 1
    gates = sum(1 for master, _ in cells.values() if "dlclkp" in master)
    return len(cells), units, families, gates


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    results = [report(path) for path in sys.argv[1:]]
    names = sys.argv[1:]
    print("netlists: " + ", ".join(f"[{i}] {n}" for i, n in enumerate(names)))
    print(f"{'cells':40s}" + "".join(f"{r[0]:>10d}" for r in results))
    print(f"{'clock gates':40s}" + "".join(f"{r[3]:>10d}" for r in results))
    print("\ncells by unit (gates go to the unit of the registers that read them)")
    all_units = sorted(set().union(*(r[1] for r in results)))
    for unit in all_units:
        counts = [r[1][unit] for r in results]
        delta = counts[-1] - counts[0]
        print(f"{unit:40s}" + "".join(f"{c:>10d}" for c in counts) + f"{delta:>+10d}")
    print("\ncells by family and drive strength (only rows that differ)")
    keys = sorted(set().union(*(r[2] for r in results)))
    for key in keys:
        counts = [r[2][key] for r in results]
        if len(set(counts)) > 1:
            print(f"{key[0] + '_' + str(key[1]):40s}" + "".join(f"{c:>10d}" for c in counts) + f"{counts[-1] - counts[0]:>+10d}")
    print("\ndrive strength totals")
    drives = sorted(set(k[1] for k in keys))
    for drive in drives:
        counts = [sum(v for k, v in r[2].items() if k[1] == drive) for r in results]
        print(f"{'drive ' + str(drive):40s}" + "".join(f"{c:>10d}" for c in counts) + f"{counts[-1] - counts[0]:>+10d}")


if __name__ == "__main__":
    main()
