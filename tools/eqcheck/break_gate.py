#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_gate.py : copy of a netlist with one gate of another function
# ------------------------------------------------------------------------------

import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--from", dest="old", required=True)
    parser.add_argument("--to", dest="new", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output-pin", default="")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    instance = re.compile(r"^(\s*)" + CELL_PREFIX + re.escape(args.old) + r"_(\d+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    wanted = re.compile(r"\.[AB]\s*\(\s*\\?" + args.input)

    # The scan port gates are skipped, because scan_en is held low in the proof.
    for match in instance.finditer(text):
        indent, size, name, pins = match.groups()
        if name.startswith("scan_") or not wanted.search(pins):
            continue
        cell = f"{CELL_PREFIX}{args.new}_{size}"
        if args.output_pin:
            old_pin, new_pin = args.output_pin.split(":")
            pins = re.sub(r"\." + old_pin + r"\s*\(", f".{new_pin}(", pins)
        changed = f"{indent}{cell} {name} ({pins});"
        with open(args.output, "w") as target:
            target.write(text[:match.start()] + changed + text[match.end():])
        print(f"{name}: {CELL_PREFIX}{args.old}_{size} -> {cell} on {' '.join(pins.split())}")
        return

    sys.exit(f"break_gate: no {args.old} gate reads a net matching {args.input}")


if __name__ == "__main__":
    main()
