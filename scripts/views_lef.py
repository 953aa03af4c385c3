#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_lef.py : LEF abstract with the block's obstructions
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

DBU = 1000
CLOSED_LAYERS = ("li1", "met1", "met2", "met3", "met4")
STRAP_LAYER = "met5"


def fail(message):
    sys.exit(f"views_lef: {message}")


def to_dbu(value):
    return round(float(value) * DBU)


def read_shapes(path):
    die = None
    spacing = {}
    straps = db.Region()
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "die":
                die = db.Box(*(to_dbu(value) for value in fields[1:5]))
            elif fields[0] == "layer":
                spacing[fields[1]] = to_dbu(fields[2])
            elif fields[0] == "shape" and fields[2] == STRAP_LAYER:
                straps.insert(db.Box(*(to_dbu(value) for value in fields[3:7])))
    if die is None or not spacing:
        fail(f"{path} has no die or no layers")
    if straps.is_empty():
        fail(f"{path} has no {STRAP_LAYER} supply shapes")
    return die, spacing, straps.merged()


def split_abstract(text):
    """Header, pin sections and the macro's tail, obstructions dropped."""
    match = re.search(r"^(.*?^  SIZE [^\n]*\n)(.*?)^  OBS\n.*?^  END\n(END xpic\n.*)$", text, re.S | re.M)
    if not match:
        fail("the abstract has no SIZE, pins and OBS in the expected order")
    head, pins, tail = match.groups()
    sections = re.findall(r"^  PIN (\S+)\n.*?^  END \1\n", pins, re.S | re.M)
    bodies = re.findall(r"^  PIN \S+\n.*?^  END \S+\n", pins, re.S | re.M)
    if len(sections) != len(bodies) or "".join(bodies) != pins:
        fail("the abstract's pin sections could not be read whole")
    return head, list(zip(sections, bodies)), tail


def pin_rects(body):
    rects = []
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            rects.append((layer, db.Box(*(to_dbu(value) for value in match.groups()))))
    return rects


def with_antenna(name, body):
    """Every signal pin states a gate and a diffusion area, zero where it has none."""
    if "USE SIGNAL" not in body:
        return body
    added = []
    if "ANTENNAGATEAREA" not in body:
        if "ANTENNAMODEL" not in body:
            added.append("    ANTENNAMODEL OXIDE1 ;")
        added.append("    ANTENNAGATEAREA 0 ;")
    if "ANTENNADIFFAREA" not in body:
        added.append("    ANTENNADIFFAREA 0 ;")
    if not added:
        return body
    lines = body.splitlines()
    at = next(index for index, line in enumerate(lines) if line.strip() == "PORT")
    if "ANTENNAMODEL" in body and "ANTENNAGATEAREA" not in body:
        fail(f"pin {name} has an antenna model but no gate area")
    return "\n".join(lines[:at] + added + lines[at:]) + "\n"


def um(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def rect_lines(layer, region):
    lines = [f"    LAYER {layer} ;"]
    for polygon in region.decompose_trapezoids_to_region().each():
        box = polygon.bbox()
        if polygon.num_points() != 4 or polygon.area() != box.area():
            fail(f"obstruction on {layer} is not a rectangle: {polygon}")
        lines.append(f"      RECT  {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("shapes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.abstract) as file:
        text = file.read()
    die, spacing, straps = read_shapes(args.shapes)
    head, pins, tail = split_abstract(text)

    # Openings at the pins
    openings = {layer: db.Region() for layer in spacing}
    supply_pins = db.Region()
    for name, body in pins:
        for layer, box in pin_rects(body):
            if layer not in spacing:
                fail(f"pin {name} lies on {layer}, which is no routing layer")
            if layer == STRAP_LAYER:
                supply_pins.insert(box)
            else:
                openings[layer].insert(box.enlarged(spacing[layer], spacing[layer]) & die)

    # Obstructions: the lower layers closed but at the pins, met5 where the
    # straps run
    obstruction = ["  OBS"]
    for layer in CLOSED_LAYERS:
        obstruction += rect_lines(layer, db.Region(die) - openings[layer])
    obstruction += rect_lines(STRAP_LAYER, straps - supply_pins)
    obstruction.append("  END")

    head = "\n".join(line for line in head.splitlines() if not line.startswith("# generated-by")) + "\n"
    body = "".join(with_antenna(name, section) for name, section in pins)
    with open(args.out, "w") as file:
        file.write(head + body + "\n".join(obstruction) + "\n" + tail)
    print(f"views_lef: {len(pins)} pins, {args.out}")


if __name__ == "__main__":
    main()
