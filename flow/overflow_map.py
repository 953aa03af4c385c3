#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# overflow_map.py : global-route overflow binned over the die
# ------------------------------------------------------------------------------

import argparse
import re
import sys

ENTRY = re.compile(
    r"violation type: (\w+) congestion.*?congestion:(\d+).*?"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S,
)
DIE = re.compile(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")
MACRO = re.compile(r"^\s*- (\S+) (sky130_sram\S*) .*?\( (\d+) (\d+) \) (\S+)", re.M)


def read_die(def_path):
    with open(def_path) as file:
        head = file.read(1 << 20)
    units = int(UNITS.search(head).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in DIE.search(head).groups())
    return units, (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("def_file", help="DEF of the routed design, for the die")
    parser.add_argument("--bin", type=float, default=100.0, help="bin size in um")
    args = parser.parse_args()

    units, (x0, y0, x1, y1) = read_die(args.def_file)
    columns = int((x1 - x0) // args.bin) + 1
    rows = int((y1 - y0) // args.bin) + 1
    grid = [[0] * columns for _ in range(rows)]
    totals = {"Horizontal": 0, "Vertical": 0}

    with open(args.report) as file:
        text = file.read()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"overflow_map: {text.count('violation type:') - len(entries)} entries not parsed")

    for direction, lacking, ax, ay, bx, by in entries:
        x = (float(ax) + float(bx)) / 2 - x0
        y = (float(ay) + float(by)) / 2 - y0
        grid[int(y // args.bin)][int(x // args.bin)] += int(lacking)
        totals[direction] += int(lacking)

    print(f"overflow {sum(totals.values())} tracks: horizontal {totals['Horizontal']}, "
          f"vertical {totals['Vertical']}, on {len(entries)} gcell edges")
    print(f"map: tracks lacking per {args.bin:.0f} um bin, north up, '.' for none, '#' for 1000 or more")
    print("        " + "".join(f"{int(x0 + column * args.bin) // 100:>4d}" for column in range(columns)) + "  (x / 100 um)")
    for row in reversed(range(rows)):
        cells = []
        for value in grid[row]:
            cells.append("   ." if value == 0 else "   #" if value >= 1000 else f"{value:>4d}")
        print(f"{int(y0 + row * args.bin):>6d}  " + "".join(cells))

    worst = sorted(((grid[r][c], r, c) for r in range(rows) for c in range(columns)), reverse=True)[:8]
    print("fullest bins (x, y of the lower left corner in um):")
    for value, row, column in worst:
        print(f"  ({x0 + column * args.bin:7.0f}, {y0 + row * args.bin:7.0f})  {value}")


if __name__ == "__main__":
    main()
