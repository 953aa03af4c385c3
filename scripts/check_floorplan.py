#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan and scan targets
# ------------------------------------------------------------------------------
"""Checks a placed DEF and the flow's settings against the floorplan and scan plan.

Exit status 0 only if every check ran and passed. A file that is missing, a
section that is absent or a line that cannot be read fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION        = 0.55
UTILIZATION_SPREAD = 0.02
MAX_DIE_AREA       = 7.0e6
MAX_ASPECT         = 1.02
HALO               = 10.0
MIN_CHANNEL        = 60.0
MIN_ROW_PIECE      = 14.0
TOP_EDGE_GRID      = 6.9
TOP_EDGE_OFFSET    = 0.8
TOP_EDGE_SPREAD    = 0.1
DOUT_DISTANCE      = 100.0
CHAINS             = 8
SIGNAL_LAYERS      = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS      = {"met1", "met4", "met5"}
MEMORY             = "sky130_sram_2kbyte_1rw1r_32x512_8"
LOCKUP             = r"__dlxtn_\d+$"
FIRST_STAGE        = "stage1_q"

# Edge of each port, by name: interfaces by prefix, clocks and resets by name
PIN_EDGES = [
    (r"^smp_",        "W"),
    (r"^desc_",       "W"),
    (r"^sym_",        "E"),
    (r"^apb_",        "N"),
    (r"^scan_",       "S"),
    (r"^clk_smp$",    "W"),
    (r"^rst_smp_n$",  "W"),
    (r"^clk_core$",   "N"),
    (r"^rst_core_n$", "N"),
    (r"^pclk$",       "N"),
    (r"^rst_apb_n$",  "N"),
]

FACE_TURN = {
    "N":  {"N": "N", "S": "S", "E": "E", "W": "W"},
    "FS": {"N": "S", "S": "N", "E": "E", "W": "W"},
    "FN": {"N": "N", "S": "S", "E": "W", "W": "E"},
    "S":  {"N": "S", "S": "N", "E": "W", "W": "E"},
}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CheckError(f"LEF macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = {
                    "rect": tuple(map(float, rect.groups())) if rect else None,
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                }
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return macros


def r0_face(rect, width, height):
    gaps = {"W": rect[0], "E": width - rect[2], "S": rect[1], "N": height - rect[3]}
    return min(gaps, key=gaps.get)


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else None
    return found


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path, placed=True):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups())}

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        x0 = int(x) / scale
        y0 = int(y) / scale
        design["rows"].append((x0, y0, x0 + int(count) * int(step) / scale, y0 + 2.72))
    if len(design["rows"]) != len(re.findall(r"^ROW ", text, re.M)):
        raise CheckError(f"{path}: a ROW line cannot be read")

    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if parts[name] is None:
            raise CheckError(f"{path}: no {name} section")

    design["components"] = {}
    for statement in statements(parts["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if not match:
            unplaced = re.match(r"- (\S+) (\S+)", statement)
            if placed or not unplaced:
                raise CheckError(f"{path}: component {unplaced.group(1) if unplaced else statement[:40]} is not placed")
            design["components"][unplaced.group(1)] = {"master": unplaced.group(2), "x": 0.0, "y": 0.0,
                                                       "orient": "N", "status": "UNPLACED"}
            continue
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                                      "orient": orient, "status": status}

    design["pins"] = {}
    for statement in statements(parts["PINS"]):
        name = re.match(r"- (\S+)", statement).group(1)
        if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not layer or not place:
            raise CheckError(f"{path}: pin {name} has no layer or place")
        design["pins"][name] = {"layer": layer.group(1), "x": int(place.group(1)) / scale,
                                "y": int(place.group(2)) / scale}

    design["blockages"] = []
    if parts["BLOCKAGES"] is not None:
        for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", parts["BLOCKAGES"]):
            soft = "SOFT" in match.group(1) or "PARTIAL" in match.group(1)
            box = tuple(int(v) / scale for v in match.groups()[1:])
            design["blockages"].append((box, soft))

    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", parts["SPECIALNETS"]))
    design["met5_straps"] = []
    for match in re.finditer(r"(?:ROUTED|NEW) met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                             parts["SPECIALNETS"]):
        width, x0, y0, x1, y1 = match.groups()
        if x1 == "*" or y1 == "*" or y1 != y0:
            continue
        design["met5_straps"].append((int(x0) / scale, int(x1) / scale, int(y0) / scale))

    design["nets"] = {}
    for statement in statements(parts["NETS"]):
        name = re.match(r"- (\S+)", statement).group(1)
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def inflate(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def cell_box(component, cells):
    master = cells[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_center(component, pin, macro):
    rect = macro["pins"][pin]["rect"]
    width, height = macro["width"], macro["height"]
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    if component["orient"] in ("FS", "S"):
        y = height - y
    if component["orient"] in ("FN", "S"):
        x = width - x
    return component["x"] + x, component["y"] + y


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, check, text):
        self.failures.append(f"FAIL {check}: {text}")

    def note(self, check, text):
        self.notes.append(f"     {check}: {text}")


def check_outline(design, report):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    area = width * height
    report.note("outline", f"{width:.2f} x {height:.2f} um, {area / 1e6:.3f} mm2")
    if area > MAX_DIE_AREA:
        report.fail("outline", f"{area / 1e6:.3f} mm2 is over {MAX_DIE_AREA / 1e6:.1f} mm2")
    if max(width, height) / min(width, height) > MAX_ASPECT:
        report.fail("outline", f"aspect {width / height:.3f} is not near square")


def memories(design):
    return {name: c for name, c in design["components"].items() if c["master"] == MEMORY}


def standard_cells(design, cells):
    return {name: c for name, c in design["components"].items()
            if c["master"] in cells and c["master"] != MEMORY}


def check_utilization(start, cells, report):
    area = sum((cell_box(c, cells)[2] - cell_box(c, cells)[0]) * (cell_box(c, cells)[3] - cell_box(c, cells)[1])
               for c in standard_cells(start, cells).values())
    rows = sum((r[2] - r[0]) * (r[3] - r[1]) for r in start["rows"])
    if rows <= 0:
        raise CheckError("start of placement has no rows")
    utilization = area / rows
    report.note("utilization", f"{100 * utilization:.1f}% of {rows / 1e6:.3f} mm2 placeable, "
                f"{area / 1e6:.3f} mm2 of cells and taps at the start of placement")
    if abs(utilization - UTILIZATION) > UTILIZATION_SPREAD:
        report.fail("utilization", f"{100 * utilization:.1f}% is not {100 * UTILIZATION:.0f}% "
                    f"within {100 * UTILIZATION_SPREAD:.0f} points")


def check_rows(design, macros_lef, report):
    boxes = []
    for name, component in memories(design).items():
        lef = macros_lef[MEMORY]
        boxes.append((name, inflate((component["x"], component["y"], component["x"] + lef["width"],
                                     component["y"] + lef["height"]), HALO - 0.01)))
    hard = [box for box, soft in design["blockages"] if not soft]
    for row in design["rows"]:
        if row[2] - row[0] < MIN_ROW_PIECE - 1e-6:
            report.fail("rows", f"row piece at ({row[0]:.2f}, {row[1]:.2f}) is {row[2] - row[0]:.2f} um long")
        for name, box in boxes:
            if overlap(row, box):
                report.fail("halo", f"row at ({row[0]:.2f}, {row[1]:.2f}) enters the halo of {name}")
        for box in hard:
            if overlap(row, box):
                report.fail("channels", f"row at ({row[0]:.2f}, {row[1]:.2f}) lies under a channel blockage")


def check_memories(design, macros_lef, report):
    placed = memories(design)
    lef = macros_lef[MEMORY]
    core = core_box(design)
    if len(placed) != 12:
        report.fail("memories", f"{len(placed)} memories placed, 12 expected")
    boxes = {n: (c["x"], c["y"], c["x"] + lef["width"], c["y"] + lef["height"]) for n, c in placed.items()}
    names = sorted(boxes)
    for i, a in enumerate(names):
        box = boxes[a]
        if placed[a]["status"] not in ("FIXED", "FIRM"):
            report.fail("memories", f"{a} is not fixed")
        for value in box[:2]:
            if abs(value * 1000 - round(value * 200) * 5) > 1e-3:
                report.fail("memories", f"{a} is off the manufacturing grid")
        top = box[3]
        offset = (top - TOP_EDGE_OFFSET) / TOP_EDGE_GRID
        if abs(offset - round(offset)) * TOP_EDGE_GRID > TOP_EDGE_SPREAD:
            report.fail("memories", f"{a} top edge {top:.3f} is not {TOP_EDGE_OFFSET} um above a multiple of {TOP_EDGE_GRID}")
        for side, gap in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                          ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            if gap < -1e-6:
                report.fail("memories", f"{a} lies outside the core on the {side}")
            elif 1e-6 < gap < MIN_ROW_PIECE + HALO:
                report.fail("memories", f"{a} leaves {gap:.2f} um to the {side} core edge: flush or at least {MIN_ROW_PIECE + HALO} um")
        for b in names[i + 1:]:
            other = boxes[b]
            dx = max(other[0] - box[2], box[0] - other[2])
            dy = max(other[1] - box[3], box[1] - other[3])
            gap = max(dx, dy)
            if gap < MIN_CHANNEL - 1e-6:
                report.fail("channels", f"{a} and {b} are {gap:.2f} um apart, under {MIN_CHANNEL} um")
    return boxes


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise CheckError("no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def constant_nets(design):
    """Nets driven by tie cells, directly or through buffers and inverters."""
    components = design["components"]
    pins_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pins_of.setdefault(inst, {})[pin] = net
    constant = {net for inst, pins in pins_of.items()
                if "__conb_" in components.get(inst, {}).get("master", "") for net in pins.values()}
    passing = [inst for inst in pins_of if re.search(r"__(buf|inv|clkbuf|clkinv)_", components.get(inst, {}).get("master", ""))]
    grown = True
    while grown:
        grown = False
        for inst in passing:
            pins = pins_of[inst]
            source = pins.get("A")
            output = pins.get("X") or pins.get("Y")
            if source in constant and output and output not in constant:
                constant.add(output)
                grown = True
    return constant


def used_pins(design, instance, constant):
    used = set()
    for net, terms in design["nets"].items():
        mine = [pin for inst, pin in terms if inst == instance]
        if not mine or net in constant or len(terms) == len(mine):
            continue
        used.update(mine)
    return used


def check_orientation(design, macros_lef, boxes, report):
    lef = macros_lef[MEMORY]
    middle = (design["die"][1] + design["die"][3]) / 2
    constant = constant_nets(design)
    for name, component in memories(design).items():
        used = used_pins(design, name, constant)
        counts = {}
        faces = {}
        for pin, info in lef["pins"].items():
            if info["use"] != "SIGNAL":
                continue
            base = re.sub(r"\[\d+\]$", "", pin)
            match = re.match(r"^[a-z]+([01])$", base)
            if not match:
                continue
            port = int(match.group(1))
            face = r0_face(info["rect"], lef["width"], lef["height"])
            faces.setdefault(port, {}).setdefault(face, 0)
            faces[port][face] += 1
            counts.setdefault(port, [0, 0])
            if pin in used:
                counts[port][0] += 1
                counts[port][1] += info["direction"] == "OUTPUT"
        busy = max(counts, key=lambda p: (counts[p][0], counts[p][1], -p))
        main = max(faces[busy], key=faces[busy].get)
        turned = FACE_TURN.get(component["orient"], {}).get(main)
        center = (boxes[name][1] + boxes[name][3]) / 2
        toward = "N" if center < middle else "S"
        report.note("orientation", f"{name} {component['orient']}: port {busy} ({counts[busy][0]} pins in use) faces {turned}")
        if turned != toward:
            report.fail("orientation", f"{name} turns its busier port {busy} to {turned}, away from the middle band")


def check_blockages(design, cells, report):
    hard = [box for box, soft in design["blockages"] if not soft]
    if not hard:
        report.fail("channels", "no hard placement blockage over the channels")
    for name, component in standard_cells(design, cells).items():
        box = cell_box(component, cells)
        for blockage in hard:
            if overlap(box, blockage):
                report.fail("channels", f"{name} lies in a channel blockage")
                break


def check_halos(design, cells, boxes, report):
    for name, component in standard_cells(design, cells).items():
        box = cell_box(component, cells)
        for memory, memory_box in boxes.items():
            if overlap(box, inflate(memory_box, HALO - 0.01)):
                report.fail("halo", f"{name} lies within {HALO} um of {memory}")
                break


def check_read_registers(design, macros_lef, cells, report):
    lef = macros_lef[MEMORY]
    placed = memories(design)
    worst = 0.0
    count = 0
    for net, terms in design["nets"].items():
        sources = [(inst, pin) for inst, pin in terms if inst in placed and pin.startswith("dout")]
        if not sources:
            continue
        memory, pin = sources[0]
        x, y = pin_center(placed[memory], pin, lef)
        for inst, load in terms:
            if inst in placed or inst == "PIN":
                continue
            master = design["components"][inst]["master"]
            if not re.search(r"__s?e?df", master):
                report.fail("read registers", f"{memory}/{pin} drives {inst} ({master}), not a register")
                continue
            box = cell_box(design["components"][inst], cells)
            distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
            worst = max(worst, distance)
            count += 1
            if distance > DOUT_DISTANCE:
                report.fail("read registers", f"{inst} is {distance:.1f} um from {memory}/{pin}")
    if count == 0:
        report.fail("read registers", "no memory output reaches a register")
    report.note("read registers", f"{count} registers, farthest {worst:.1f} um from its memory pin")


def check_pins(design, report):
    x0, y0, x1, y1 = design["die"]
    for name, pin in design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        expected = next((edge for pattern, edge in PIN_EDGES if re.search(pattern, base)), None)
        gaps = {"W": pin["x"] - x0, "E": x1 - pin["x"], "S": pin["y"] - y0, "N": y1 - pin["y"]}
        edge = min(gaps, key=gaps.get)
        if expected is None:
            report.fail("pins", f"{name} belongs to no interface")
        elif edge != expected:
            report.fail("pins", f"{name} is on the {edge} edge, not {expected}")
        if pin["layer"] not in SIGNAL_LAYERS:
            report.fail("layers", f"pin {name} is on {pin['layer']}")


def check_supply(design, report):
    extra = design["supply_layers"] - SUPPLY_LAYERS - {"met2", "met3"}
    if extra:
        report.fail("layers", f"supply wires on {sorted(extra)}")
    for layer in ("met1", "met4", "met5"):
        if layer not in design["supply_layers"]:
            report.fail("power", f"no supply wire on {layer}")
    west, east = design["die"][0], design["die"][2]
    fed = [s for s in design["met5_straps"] if s[0] - west < 1.0 and east - s[1] < 1.0]
    report.note("power", f"{len(fed)} met5 straps reach both the west and the east edge")
    if not fed:
        report.fail("power", "no met5 strap reaches both the west and the east edge")


def check_settings(flow_dir, report):
    text = "\n".join(p.read_text() for p in sorted(Path(flow_dir).glob("*.tcl")))
    layers = re.findall(r"set_routing_layers .*?-signal (\S+)", text)
    if not layers:
        report.fail("layers", "the flow sets no signal routing layers")
    for setting in layers:
        if setting != "met1-met4":
            report.fail("layers", f"signal routing layers {setting}, not met1-met4")
    straps = set(re.findall(r"add_pdn_stripe .*?-layer (\w+)", text))
    if not straps or straps - SUPPLY_LAYERS:
        report.fail("layers", f"power straps on {sorted(straps)}")


# ------------------------------------------------------------------------------
# Scan chains, traced through the netlist
# ------------------------------------------------------------------------------

def check_chains(design, report):
    components = design["components"]
    loads = {}
    drives = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                drives.setdefault(net, []).append(("PIN", pin))
            loads.setdefault(net, []).append((inst, pin))
    pins_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pins_of.setdefault(inst, {})[pin] = net

    def is_scan(inst):
        return re.search(r"__se?df", components.get(inst, {}).get("master", "")) is not None

    def passes(inst):
        master = components.get(inst, {}).get("master", "")
        if re.search(r"__and2_", master):
            return inst.startswith("scan_")
        return re.search(r"__(buf|clkbuf|dlygate)", master) is not None

    def follow(net):
        """Next chain element reached from net through buffers and port gates."""
        seen = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        return ("port", pin)
                    continue
                if is_scan(inst) and pin == "SCD":
                    return ("cell", inst)
                if re.search(LOCKUP, components.get(inst, {}).get("master", "")) and pin == "D":
                    return ("lockup", inst)
                if passes(inst) and pin in ("A", "A1", "A_N") and "X" in pins_of.get(inst, {}):
                    frontier.append(pins_of[inst]["X"])
        return None

    def clock_of(inst):
        net = pins_of.get(inst, {}).get("CLK") or pins_of.get(inst, {}).get("CLK_N")
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for i, pin in loads.get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            driver = None
            for i, pin in loads.get(net, []):
                master = components.get(i, {}).get("master", "")
                if pin in ("X", "Y", "GCLK"):
                    driver = (i, master)
            if driver is None:
                return None
            i, master = driver
            net = pins_of[i].get("CLK") if "dlclkp" in master else pins_of[i].get("A")
        return None

    lengths = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        start = next((net for net, terms in design["nets"].items() if ("PIN", port) in terms), None)
        if start is None:
            report.fail("scan", f"no net on {port}")
            continue
        cells = []
        lockups = 0
        previous_clock = None
        pending_lockup = False
        step = follow(start)
        while step is not None and step[0] != "port":
            kind, inst = step
            if kind == "lockup":
                pending_lockup = True
                lockups += 1
                step = follow(pins_of[inst].get("Q"))
                continue
            clock = clock_of(inst)
            if clock is None:
                report.fail("scan", f"chain {chain}: {inst} has no clock port")
            if previous_clock is not None and clock != previous_clock and not pending_lockup:
                report.fail("scan", f"chain {chain}: clock changes from {previous_clock} to {clock} at {inst} without a lockup latch")
            if pending_lockup and clock == previous_clock:
                report.fail("scan", f"chain {chain}: lockup latch before {inst} without a change of clock")
            pending_lockup = False
            previous_clock = clock
            cells.append(inst)
            if len(cells) > len(components):
                raise CheckError(f"chain {chain} loops")
            step = follow(pins_of[inst].get("Q"))
        if step is None:
            report.fail("scan", f"chain {chain} from {port} ends before a scan output")
        elif step[1] != f"scan_out[{chain}]":
            report.fail("scan", f"chain {chain} from {port} ends at {step[1]}")
        if cells and FIRST_STAGE in cells[-1]:
            report.fail("scan", f"chain {chain} ends on the synchronizer stage {cells[-1]}")
        lengths.append(len(cells))
        report.note("scan", f"chain {chain}: {len(cells)} cells, {lockups} lockup latches")

    scan_cells = sum(1 for c in components.values() if re.search(r"__se?df", c["master"]))
    plain = [n for n, c in components.items() if re.search(r"__e?df[a-z]", c["master"]) and not re.search(r"__se?df", c["master"])]
    if plain:
        report.fail("scan", f"{len(plain)} flip-flops without scan, such as {plain[0]}")
    if lengths and sum(lengths) != scan_cells:
        report.fail("scan", f"chains hold {sum(lengths)} of {scan_cells} scan cells")
    if lengths and max(lengths) - min(lengths) > 1:
        report.fail("scan", f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF at the start of placement")
    parser.add_argument("--lef", action="append", required=True, help="macro and cell LEF files")
    parser.add_argument("--flow", default="flow", help="folder of the flow's Tcl stages")
    arguments = parser.parse_args()

    report = Report()
    try:
        lef = read_lef(arguments.lef)
        if MEMORY not in lef:
            raise CheckError(f"no LEF for {MEMORY}")
        placed = read_def(arguments.placed)
        start = read_def(arguments.start, placed=False)
        check_outline(placed, report)
        check_utilization(start, lef, report)
        check_rows(placed, lef, report)
        boxes = check_memories(placed, lef, report)
        check_orientation(placed, lef, boxes, report)
        check_blockages(placed, lef, report)
        check_halos(placed, lef, boxes, report)
        check_read_registers(placed, lef, lef, report)
        check_pins(placed, report)
        check_supply(placed, report)
        check_settings(arguments.flow, report)
        check_chains(placed, report)
    except (CheckError, OSError, KeyError, ValueError) as error:
        report.fail("input", f"{type(error).__name__}: {error}")

    for line in report.notes:
        print(line)
    for line in report.failures[:200]:
        print(line)
    if len(report.failures) > 200:
        print(f"FAIL ... {len(report.failures) - 200} more")
    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({len(report.failures)} failures)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
