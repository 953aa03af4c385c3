#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# remove_ports.py : copy of a netlist with top ports made wires
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {top}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"remove_ports: module {top} has no end")

    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"remove_ports: {top} has no port {port} in its header")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top} ({', '.join(kept)});"

    body = text[header.end():body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port} in {top}")

    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(remove_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
