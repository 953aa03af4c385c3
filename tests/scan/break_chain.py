# ------------------------------------------------------------------------------
# break_chain.py : netlist copies with a broken scan chain or clock gate
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def statement_span(text, name):
    """Start and end of the instance statement of name."""
    pattern = re.escape(name) + (r"\s+\(" if name.startswith("\\") else r"\s*\(")
    match = re.search(r"^\s*\w+\s+" + pattern, text, re.M)
    if not match:
        raise SystemExit(f"BREAK FAIL: no instance {name}")
    end = text.find(";", match.end())
    return match.start(), end + 1


def scan_input(text, name):
    start, end = statement_span(text, name)
    match = re.search(r"\.SCD\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", text[start:end])
    if not match:
        raise SystemExit(f"BREAK FAIL: {name} has no SCD connection")
    return match.group(1).strip(), start + match.start(), start + match.end()


def cut(args, text, out):
    trace = Path(args.trace)
    cells = [line.split() for line in (trace / f"chain_{args.chain}.txt").read_text().splitlines()]
    length = sum(kind == "flop" for kind, _, _ in cells)
    if not 0 < args.cell < len(cells) - 1:
        raise SystemExit(f"BREAK FAIL: chain {args.chain} has no inner cell {args.cell}")
    victim = cells[args.cell]
    follower = cells[args.cell + 1]
    if victim[0] != "flop" or follower[0] != "flop":
        raise SystemExit(f"BREAK FAIL: cell {args.cell} of chain {args.chain} or the next one is a latch")

    # The next flop takes the victim's own scan input, so the chain is one
    # cell shorter and the victim is left on no chain.
    bypass, _, _ = scan_input(text, victim[2])
    _, start, end = scan_input(text, follower[2])
    separator = " " if bypass.startswith("\\") else ""
    text = text[:start] + f".SCD({bypass}{separator})" + text[end:]

    expected = {
        "expected_trace.txt": f"SCAN TRACE FAIL: scan flop {victim[2]} is on no chain\n",
        "expected_sim.txt": f"SCAN FAIL chain {args.chain}: the pattern comes out after "
                            f"{length - 1} cycles, not {length}\n",
    }
    for name, line in expected.items():
        (out / name).write_text(line)
    print(f"chain {args.chain}: {victim[2]} cut out, {follower[2]} takes {bypass}")
    return text


def ungate(args, text):
    name = args.gate.lstrip("\\")
    if re.fullmatch(r"\w+", name) is None or re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M) is None:
        name = "\\" + name
    start, end = statement_span(text, name)
    statement = text[start:end]
    enable = re.search(r"\.GATE\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", statement)
    test = re.search(r"\.SCE\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", statement)
    if not enable or not test:
        raise SystemExit(f"BREAK FAIL: {name} is not a clock gate with a test enable")

    # The test enable takes the functional enable, as if it had been left
    # unconnected to scan_en, so the gate passes the clock only when its
    # enable register happens to hold 1.
    statement = statement[:test.start()] + f".SCE({enable.group(1)})" + statement[test.end():]
    print(f"{name}: test enable tied to {enable.group(1).strip()}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--trace", help="folder of the traced chains")
    parser.add_argument("--chain", type=int, help="chain to cut")
    parser.add_argument("--cell", type=int, help="position of the flop cut out")
    parser.add_argument("--gate", help="clock gate whose test enable is lost")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    if args.gate:
        text = ungate(args, text)
    elif args.trace and args.chain is not None and args.cell is not None:
        text = cut(args, text, out)
    else:
        raise SystemExit("BREAK FAIL: give --gate, or --trace, --chain and --cell")
    (out / "xpic.v").write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
