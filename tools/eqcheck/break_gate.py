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

    # The scan port gates are skipped, because scan_en is held low in the proof,
    # and so are the hold repair's buffers and a gate whose output only feeds
    # scan data inputs: on run 79's netlist the first match was a chain of hold
    # buffers into an SCD pin, which the proof cannot see.
    out_pin = args.output_pin.split(":")[0] if args.output_pin else "X"
    for match in instance.finditer(text):
        indent, size, name, pins = match.groups()
        if name.startswith(("scan_", "hold")) or not wanted.search(pins):
            continue
        driven = re.search(r"\." + out_pin + r"\s*\(\s*(\\?\S+)\s*\)", pins)
        if not driven:
            continue
        readers = re.findall(r"\.(\w+)\s*\(\s*" + re.escape(driven.group(1)) + r"\s*\)", text)
        if not [pin for pin in readers if pin not in (out_pin, "SCD")]:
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
