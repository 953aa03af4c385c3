#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_check_lef.py : LEF abstract read back against the final DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

DBU = 1000
CLOSED_LAYERS = ("li1", "met1", "met2", "met3", "met4")
STRAP_LAYER = "met5"
ORIENTATION_N = "N"


def to_dbu(value):
    return round(float(value) * DBU)


def box(values):
    x0, y0, x1, y1 = (to_dbu(value) for value in values)
    return db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_listing(path):
    """The macro as the layout tool read it back."""
    listing = {"layers": {}, "pins": {}, "shapes": {}, "obstructions": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "layer":
            listing["layers"][fields[1]] = to_dbu(fields[2])
        elif fields[0] == "macro":
            listing["macro"] = (fields[1], *(to_dbu(value) for value in fields[2:6]))
        elif fields[0] == "pin":
            name, io, use, gate, diff = fields[1:6]
            listing["pins"][name] = {"io": io, "use": use,
                                     "gate": None if gate == "none" else float(gate),
                                     "diff": None if diff == "none" else float(diff)}
        elif fields[0] == "shape":
            listing["shapes"].setdefault(fields[1], set()).add((fields[2], box(fields[3:7])))
        elif fields[0] == "obstruction":
            listing["obstructions"].setdefault(fields[1], db.Region()).insert(box(fields[2:6]))
        else:
            sys.exit(f"views_check_lef: {path}: unread line '{line}'")
    if "macro" not in listing or not listing["pins"]:
        sys.exit(f"views_check_lef: {path} lists no macro or no pins")
    return listing


def read_def(path):
    """Die, pins with their shapes, port nets' loads, met5 stripes and met5 signal routes."""
    design = {"pins": {}, "loads": {}, "stripes": db.Region(), "signal_met5": []}
    section = None
    pin = None
    net = None
    port_nets = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = re.findall(r"-?\d+", line)
                design["die"] = db.Box(*(int(value) for value in numbers[:4]))
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "net": words[4], "shapes": [], "dir": None, "use": None}
                    design["pins"][words[1]] = pin
                    port_nets[words[4]] = words[1]
                for key, value in re.findall(r"\+ (DIRECTION|USE) (\w+)", line):
                    pin["dir" if key == "DIRECTION" else "use"] = value
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["shapes"].append((match.group(1), [int(value) for value in match.groups()[1:]]))
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    pin["at"] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "NETS":
                # A net's connections stand ahead of its first '+' line.
                stripped = line.lstrip()
                if words[0] == "-":
                    net = port_nets.get(words[1])
                    if net is not None:
                        design["loads"][net] = 0
                elif stripped.startswith("+"):
                    net = None
                if net is not None:
                    design["loads"][net] += len(re.findall(r"\( (?!PIN )\S+ \S+ \)", line))
                if ";" in line:
                    net = None
                if STRAP_LAYER in words and ("ROUTED" in words or "NEW" in words):
                    design["signal_met5"].append(line.strip())
            elif section == "SPECIALNETS":
                match = re.search(rf"(?:ROUTED|NEW) {STRAP_LAYER} (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    width, x0, y0, x1, y1 = match.groups()
                    x0, y0, half = int(x0), int(y0), int(width) // 2
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    if y0 == y1:
                        design["stripes"].insert(db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                    else:
                        design["stripes"].insert(db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    if "die" not in design or not design["pins"]:
        sys.exit(f"views_check_lef: {path} has no DIEAREA or no PINS")
    return design


def def_pin_shapes(pin):
    if "at" not in pin:
        sys.exit(f"views_check_lef: DEF pin {pin['name']} is not placed")
    x, y, orientation = pin["at"]
    if orientation != ORIENTATION_N:
        sys.exit(f"views_check_lef: DEF pin {pin['name']} has orientation {orientation}, which this check does not read")
    return {(layer, db.Box(x + x0, y + y0, x + x1, y + y1)) for layer, (x0, y0, x1, y1) in pin["shapes"]}


def edges_of(shape, die):
    found = []
    if shape.left == die.left:
        found.append("west")
    if shape.right == die.right:
        found.append("east")
    if shape.bottom == die.bottom:
        found.append("south")
    if shape.top == die.top:
        found.append("north")
    return found


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(listing_path, def_path):
    listing = read_listing(listing_path)
    design = read_def(def_path)
    die = design["die"]
    faults = []

    # Outline
    kind, x, y, width, height = listing["macro"]
    if kind != "BLOCK" or (x, y) != (die.left, die.bottom) or (width, height) != (die.width(), die.height()):
        faults.append(f"outline: LEF {kind} at ({x}, {y}) size {width} x {height}, DEF die {die}")

    # Pins, layers and edges
    lef_pins, def_pins = listing["pins"], design["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"missing pin {name}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"extra pin {name}")
    edges = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, pin = lef_pins[name], def_pins[name]
        if (lef["io"], lef["use"]) != (pin["dir"], pin["use"]):
            faults.append(f"pin {name}: LEF {lef['io']} {lef['use']}, DEF {pin['dir']} {pin['use']}")
        shapes = listing["shapes"].get(name, set())
        if shapes != def_pin_shapes(pin):
            faults.append(f"pin {name} shapes: LEF {sorted(str(s) for s in shapes)}, "
                          f"DEF {sorted(str(s) for s in def_pin_shapes(pin))}")
        for layer, shape in shapes:
            sides = edges_of(shape, die)
            if not sides:
                faults.append(f"pin {name} on {layer} lies off the outline's edges")
            for side in sides:
                edges.setdefault((side, layer), 0)
                edges[(side, layer)] += 1

        # Antenna areas
        if pin["use"] == "SIGNAL":
            if lef["gate"] is None or lef["diff"] is None:
                faults.append(f"pin {name} antenna: gate {lef['gate']}, diffusion {lef['diff']}")
            elif pin["dir"] == "INPUT" and design["loads"].get(name, 0) and lef["gate"] <= 0:
                faults.append(f"pin {name} antenna: input with {design['loads'][name]} loads and no gate area")
            elif pin["dir"] == "OUTPUT" and lef["diff"] <= 0:
                faults.append(f"pin {name} antenna: output without diffusion area")

    # Obstructions
    pin_regions = {}
    for shapes in listing["shapes"].values():
        for layer, shape in shapes:
            pin_regions.setdefault(layer, db.Region()).insert(shape)
    for layer in CLOSED_LAYERS:
        blocked = listing["obstructions"].get(layer, db.Region()).merged()
        pins = pin_regions.get(layer, db.Region()).merged()
        spacing = listing["layers"].get(layer)
        if spacing is None:
            faults.append(f"{layer} obstruction: no spacing rule read")
            continue
        if not (blocked & pins).is_empty():
            faults.append(f"{layer} obstruction covers pin shapes at {(blocked & pins).bbox()}")
        open_area = db.Region(die) - blocked
        allowed = db.Region()
        for shape in pins.each():
            allowed.insert(shape.bbox().enlarged(spacing, spacing))
        allowed &= db.Region(die)
        if not (open_area - allowed).is_empty():
            faults.append(f"{layer} obstruction leaves {(open_area - allowed).area() / DBU ** 2:.3f} um2 open away from the pins, within {(open_area - allowed).bbox()}")
    straps = listing["obstructions"].get(STRAP_LAYER, db.Region()) + pin_regions.get(STRAP_LAYER, db.Region())
    uncovered = design["stripes"] - straps.merged()
    if design["stripes"].is_empty():
        faults.append(f"{STRAP_LAYER}: the DEF has no supply stripes")
    if not uncovered.is_empty():
        faults.append(f"{STRAP_LAYER} obstruction misses {uncovered.area() / DBU ** 2:.1f} um2 of the supply stripes")
    if not (listing["obstructions"].get(STRAP_LAYER, db.Region()) & pin_regions.get(STRAP_LAYER, db.Region())).is_empty():
        faults.append(f"{STRAP_LAYER} obstruction covers supply pin shapes")
    if design["signal_met5"]:
        faults.append(f"{len(design['signal_met5'])} signal routes on {STRAP_LAYER}, which the obstruction does not follow")

    # Report
    print(f"outline {die.width() / DBU:g} x {die.height() / DBU:g} um, {len(lef_pins)} pins")
    for (side, layer), count in sorted(edges.items()):
        print(f"  {side:5} {layer}: {count} pin shapes")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"views_check_lef: FAIL, {len(faults)} faults")
        return 1
    print("views_check_lef: PASS, pins, layers, edges, antenna areas, obstructions and outline agree with the DEF")
    return 0


# ------------------------------------------------------------------------------
# Bad abstract
# ------------------------------------------------------------------------------

def make_bad(source, target):
    """A copy with five faults, one of each kind, and the faults it must show."""
    text = Path(source).read_text()
    sections = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M))
    outputs = sorted(name for name, body in sections.items() if "DIRECTION OUTPUT" in body)
    inputs = sorted(name for name, body in sections.items()
                    if "DIRECTION INPUT" in body and "LAYER met2 ;" in body and re.search(r"ANTENNAGATEAREA 0\.\d*[1-9]", body))
    if not outputs or len(inputs) < 2:
        sys.exit(f"views_check_lef: {source} lacks the pins for the bad copy")
    dropped, moved, bare = outputs[0], inputs[0], inputs[1]

    bad, count = re.subn(r"^  SIZE (\S+) BY (\S+) ;", lambda m: f"  SIZE {m.group(1)} BY {float(m.group(2)) - 5:g} ;", text, flags=re.M)
    bad = re.sub(rf"^  PIN {re.escape(dropped)}\n.*?^  END {re.escape(dropped)}\n", "", bad, flags=re.S | re.M)
    bad = re.sub(rf"(^  PIN {re.escape(moved)}\n.*?PORT\n\s*)LAYER met2 ;", r"\1LAYER met3 ;", bad, flags=re.S | re.M)
    bad = re.sub(rf"(^  PIN {re.escape(bare)}\n.*?)^\s*ANTENNAGATEAREA [^\n]*\n", r"\1", bad, flags=re.S | re.M)
    width, height = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M).groups()
    bad = re.sub(r"^  OBS\n", f"  OBS\n    LAYER met2 ;\n      RECT  0 0 {width} {height} ;\n", bad, flags=re.M)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(bad)
    expected = ["FAULT outline:", f"FAULT missing pin {dropped}", f"FAULT pin {moved} shapes:",
                f"FAULT pin {bare} antenna:", "FAULT met2 obstruction covers pin shapes"]
    Path(f"{target}.expected").write_text("\n".join(expected) + "\n")
    print(f"views_check_lef: {target} holds {len(expected)} faults")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--listing", help="the macro as read back")
    parser.add_argument("--def", dest="def_path", help="the final DEF")
    parser.add_argument("--make-bad", nargs=2, metavar=("LEF", "OUT"))
    args = parser.parse_args()
    if args.make_bad:
        return make_bad(*args.make_bad)
    if not (args.listing and args.def_path):
        sys.exit("views_check_lef: give --listing and --def")
    return check(args.listing, args.def_path)


if __name__ == "__main__":
    sys.exit(main())
