# ------------------------------------------------------------------------------
# trace_chains.py : scan chains traced through a gate-level netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 8

MODULE_RE     = re.compile(r"^\s*module\s+(\S+)\s*\(", re.M)
OUTPUT_RE     = re.compile(r"^\s*output\s+(?:(?:logic|wire|reg)\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+?)\s*[;,)]", re.M)
INSTANCE_RE   = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION_RE = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s()]+)?\s*\)")
NET_RE        = re.compile(r"\\\S+|[^\s,{}]+")

BUFFER_RE   = re.compile(r"__(buf|clkbuf|bufbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\ds)_\d+$")
INVERTER_RE = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
AND_RE      = re.compile(r"__and2_\d+$")
FLOP_RE     = re.compile(r"__s(e)?df\w*_\d+$")
PLAIN_RE    = re.compile(r"__(e)?df\w*_\d+$")
LATCH_RE    = re.compile(r"__dlx\w*_\d+$")


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell models and netlist
# ------------------------------------------------------------------------------

def output_pins(model_files):
    """Output pin names of every module in the cell model files."""
    pins = {}
    for path in model_files:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in MODULE_RE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            names = set()
            for match in OUTPUT_RE.finditer(body):
                names.update(part.strip() for part in match.group(1).split(",") if part.strip())
            pins[name] = names
    return pins


def net_name(text):
    return text.strip()


def read_netlist(path, pins):
    """Instances as {name: (cell, {pin: [nets]})} and drivers as {net: (instance, pin, bit)}."""
    text = Path(path).read_text()
    header = text.find(");")
    instances = {}
    drivers = {}
    for match in INSTANCE_RE.finditer(text, header + 2):
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        if cell in ("input", "output", "inout", "wire", "module"):
            continue
        connections = {}
        for pin, value in CONNECTION_RE.findall(body):
            if not value:
                continue
            if value.startswith("{"):
                nets = [net_name(item) for item in NET_RE.findall(value[1:-1])]
            else:
                nets = [net_name(value)]
            connections[pin] = nets
        instances[name] = (cell, connections)
        if cell not in pins:
            raise TraceError(f"cell {cell} of {name} has no model")
        for pin in pins[cell]:
            nets = connections.get(pin, [])
            for bit, net in enumerate(reversed(nets)):
                if net in drivers:
                    raise TraceError(f"net {net} has two drivers")
                drivers[net] = (name, pin, bit)
    return instances, drivers


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def single(connections, pin, name):
    nets = connections.get(pin)
    if not nets or len(nets) != 1:
        raise TraceError(f"{name} has no net on {pin}")
    return nets[0]


def reaches_port(net, port, instances, drivers):
    """True when net is a buffered copy of the port, not inverted."""
    inverted = 0
    for _ in range(256):
        if net == port:
            return inverted == 0
        if net not in drivers:
            return False
        name, pin, _ = drivers[net]
        cell, connections = instances[name]
        if INVERTER_RE.search(cell):
            inverted ^= 1
        elif not BUFFER_RE.search(cell):
            return False
        net = single(connections, "A", name)
    return False


def trace_chain(chain, instances, drivers):
    """Cells of one chain from scan_in to scan_out, and the parity of its inverters."""
    net = f"scan_out[{chain}]"
    cells = []
    inverted = 0
    visited = set()
    while True:
        if net in visited:
            raise TraceError(f"chain {chain} loops at net {net}")
        visited.add(net)
        if net not in drivers:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not match:
                raise TraceError(f"chain {chain} ends at net {net}, which has no driver")
            if int(match.group(1)) != chain:
                raise TraceError(f"chain {chain} starts at scan_in[{match.group(1)}]")
            break
        name, pin, _ = drivers[net]
        cell, connections = instances[name]
        if BUFFER_RE.search(cell):
            net = single(connections, "A", name)
        elif INVERTER_RE.search(cell):
            inverted ^= 1
            net = single(connections, "A", name)
        elif AND_RE.search(cell):
            inputs = [single(connections, pin_name, name) for pin_name in ("A", "B")]
            enabled = [reaches_port(item, "scan_en", instances, drivers) for item in inputs]
            if enabled.count(True) != 1:
                raise TraceError(f"chain {chain} passes {name} ({cell}), which is not gated by scan_en")
            net = inputs[enabled.index(False)]
        elif FLOP_RE.search(cell) and pin in ("Q", "Q_N"):
            inverted ^= pin == "Q_N"
            cells.append(("flop", name, cell))
            net = single(connections, "SCD", name)
        elif LATCH_RE.search(cell) and pin in ("Q", "Q_N"):
            inverted ^= pin == "Q_N"
            cells.append(("latch", name, cell))
            net = single(connections, "D", name)
        else:
            raise TraceError(f"chain {chain} leaves the scan path at {name} ({cell}) pin {pin}")
    cells.reverse()
    return cells, inverted


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=400)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        pins = output_pins(args.models)
        instances, drivers = read_netlist(args.netlist, pins)
        chains = [trace_chain(chain, instances, drivers) for chain in range(CHAIN_COUNT)]
    except (TraceError, OSError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    # Census of scan flip-flops
    scan_flops = {name for name, (cell, _) in instances.items() if FLOP_RE.search(cell)}
    plain_flops = sorted(name for name, (cell, _) in instances.items() if PLAIN_RE.search(cell))
    seen = {}
    for chain, (cells, _) in enumerate(chains):
        for kind, name, _ in cells:
            if kind == "flop":
                seen.setdefault(name, []).append(chain)
    missing = sorted(scan_flops - set(seen))
    repeated = sorted(name for name, where in seen.items() if len(where) > 1)

    lengths = [sum(kind == "flop" for kind, _, _ in cells) for cells, _ in chains]
    with open(out / "chains.rpt", "w") as report:
        report.write(f"netlist      {args.netlist}\n")
        report.write(f"scan flops   {len(scan_flops)}\n")
        report.write(f"on chains    {sum(lengths)}\n")
        report.write(f"plain flops  {len(plain_flops)}\n\n")
        report.write(f"{'chain':<6} {'flops':>6} {'latches':>8} {'inverted':>9}  first / last\n")
        for chain, (cells, inverted) in enumerate(chains):
            latches = sum(kind == "latch" for kind, _, _ in cells)
            report.write(f"{chain:<6} {lengths[chain]:>6} {latches:>8} {inverted:>9}  "
                         f"{cells[0][1] if cells else '-'} / {cells[-1][1] if cells else '-'}\n")
    for chain, (cells, _) in enumerate(chains):
        with open(out / f"chain_{chain}.txt", "w") as listing:
            for kind, name, cell in cells:
                listing.write(f"{kind} {cell} {name}\n")

    # Bench arguments
    cycles = 2 * max(lengths) + args.margin
    words = [f"+cycles={cycles}"]
    for chain, (_, inverted) in enumerate(chains):
        words.append(f"+length{chain}={lengths[chain]}")
        words.append(f"+inverted{chain}={inverted}")
    (out / "chains.args").write_text(" ".join(words) + "\n")

    print((out / "chains.rpt").read_text(), end="")
    if missing or repeated or plain_flops:
        for name in plain_flops[:10]:
            print(f"SCAN TRACE FAIL: flop {name} has no scan input")
        for name in missing[:10]:
            print(f"SCAN TRACE FAIL: scan flop {name} is on no chain")
        for name in repeated[:10]:
            print(f"SCAN TRACE FAIL: scan flop {name} is on chains {seen[name]}")
        print(f"SCAN TRACE FAIL: {len(plain_flops)} flops without scan input, "
              f"{len(missing)} scan flops on no chain, {len(repeated)} on more than one")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
