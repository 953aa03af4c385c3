#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan.py : outline, memory bands, channels and pin edges
# ------------------------------------------------------------------------------
"""Works out the floorplan from the design's facts and writes it as Tcl and JSON.

The facts come from the router's session (cell areas, memory instances with the
face and use of every pin); the plan arranges the memories in two bands of two
rows and three columns around a middle band that carries the datapath.
"""

import argparse
import json
import math
import sys

# ------------------------------------------------------------------------------
# Plan figures (micrometres)
# ------------------------------------------------------------------------------

TARGET_UTILIZATION = 0.55
MAX_SIDE           = 2645.0
TRIAL_SIDE         = 2600.0
CORE_MARGIN        = 10.0
HALO               = 10.0
EDGE_GAP           = 40.0
ROW_CHANNEL        = 60.0
COLUMN_CHANNEL     = 100.0
STRIP_ROWS         = 6
WEST_SHARE         = 0.55
TOP_EDGE_GRID      = 6.9
TOP_EDGE_OFFSET    = 0.8
TOP_EDGE_SPREAD    = 0.08
MANUFACTURING_GRID = 0.005

# Memories of the two western columns by instance name: the H capture banks
# in the south band, the V banks in the north band
WEST_GROUPS = {
    "south": "bank_h",
    "north": "bank_v",
}

# The eastern column holds the solve's tables. Those with both ports in use
# take the inner rows, next to the middle band, so that only one port of each
# faces a channel; the others take the outer rows.
EAST_PREFIXES = ("ls", "chol")

# Face that each R0 face turns to under each orientation
TURN = {
    "R0":   {"N": "N", "S": "S", "E": "E", "W": "W"},
    "MX":   {"N": "S", "S": "N", "E": "E", "W": "W"},
    "MY":   {"N": "N", "S": "S", "E": "W", "W": "E"},
    "R180": {"N": "S", "S": "N", "E": "W", "W": "E"},
}


def snap(value, grid):
    return round(round(value / grid) * grid, 6)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 6)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 6)


# ------------------------------------------------------------------------------
# Rectangle arithmetic
# ------------------------------------------------------------------------------

def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x0 and r[2] >= x1)
        covered = 0.0
        top = -math.inf
        for y0, y1 in spans:
            if y1 <= top:
                continue
            covered += y1 - max(y0, top)
            top = y1
        area += covered * (x1 - x0)
    return area


def subtract(rect, holes):
    """Pieces of rect not covered by holes, as a grid of rectangles."""
    xs = sorted({rect[0], rect[2], *[min(max(h[i], rect[0]), rect[2]) for h in holes for i in (0, 2)]})
    ys = sorted({rect[1], rect[3], *[min(max(h[i], rect[1]), rect[3]) for h in holes for i in (1, 3)]})
    pieces = []
    for x0, x1 in zip(xs, xs[1:]):
        column = []
        for y0, y1 in zip(ys, ys[1:]):
            inside = any(h[0] <= x0 and h[2] >= x1 and h[1] <= y0 and h[3] >= y1 for h in holes)
            if inside or x1 - x0 <= 0 or y1 - y0 <= 0:
                continue
            if column and column[-1][3] == y0:
                column[-1][3] = y1
            else:
                column.append([x0, y0, x1, y1])
        pieces.extend(column)
    return [tuple(p) for p in pieces]


# ------------------------------------------------------------------------------
# Memory orientation
# ------------------------------------------------------------------------------

def port_faces(pins):
    """Main face of each port: the R0 face that holds most of its pins."""
    faces = {}
    for pin in pins:
        faces.setdefault(pin["port"], {}).setdefault(pin["face"], 0)
        faces[pin["port"]][pin["face"]] += 1
    return {port: max(counts, key=counts.get) for port, counts in faces.items()}


def ports_in_use(pins):
    return len({pin["port"] for pin in pins if pin["used"]})


def busier_port(pins):
    """Port with more pins in use; a tie goes to the port that reads data out."""
    used = {}
    reads = {}
    for pin in pins:
        used.setdefault(pin["port"], 0)
        reads.setdefault(pin["port"], 0)
        if pin["used"]:
            used[pin["port"]] += 1
            if pin["direction"] == "OUTPUT":
                reads[pin["port"]] += 1
    return max(used, key=lambda port: (used[port], reads[port], -port))


def orient(macro, toward):
    main = port_faces(macro["pins"])[busier_port(macro["pins"])]
    for orientation in ("R0", "MX"):
        if TURN[orientation][main] == toward:
            return orientation
    sys.exit(f"floorplan: no orientation turns face {main} of {macro['name']} to {toward}")


def dout_faces(macro, orientation):
    """Faces, after orientation, that carry read data pins in use."""
    faces = set()
    for pin in macro["pins"]:
        if pin["used"] and pin["direction"] == "OUTPUT":
            faces.add(TURN[orientation][pin["face"]])
    return faces


# ------------------------------------------------------------------------------
# Arrangement
# ------------------------------------------------------------------------------

def arrange(facts, side):
    width = facts["macro_width"]
    height = facts["macro_height"]
    row = facts["row_height"]
    site = facts["site_width"]

    # The core's bottom and top edges go on rows where a memory placed flush
    # with them has its top edge on the 6.9 um grid.
    def top_aligned(top):
        steps = (top - TOP_EDGE_OFFSET) / TOP_EDGE_GRID
        return abs(steps - round(steps)) * TOP_EDGE_GRID <= TOP_EDGE_SPREAD

    bottom = snap_up(CORE_MARGIN, row)
    while not top_aligned(bottom + height):
        bottom = snap(bottom + row, MANUFACTURING_GRID)
    top = snap(bottom + math.floor((side - CORE_MARGIN - bottom) / row + 1e-9) * row, MANUFACTURING_GRID)
    while not top_aligned(top):
        top = snap(top - row, MANUFACTURING_GRID)
    core = (CORE_MARGIN, bottom, side - CORE_MARGIN, top)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    spare = core_width - 3 * width - 2 * COLUMN_CHANNEL
    west_strip = snap_down(spare * WEST_SHARE, site)
    columns = [core[0] + west_strip + i * (width + COLUMN_CHANNEL) for i in range(3)]
    columns = [snap(x, MANUFACTURING_GRID) for x in columns]

    # Row bottoms, from the core edges inwards: the outer rows keep the edge gap
    # and the inner rows the row channel. Each memory's top edge goes about
    # 0.8 um above a multiple of 6.9 um, moved away from the core edge.
    def aligned(bottom, upwards):
        steps = (bottom + height - TOP_EDGE_OFFSET) / TOP_EDGE_GRID
        steps = math.ceil(steps - 1e-9) if upwards else math.floor(steps + 1e-9)
        return snap(steps * TOP_EDGE_GRID + TOP_EDGE_OFFSET - height, MANUFACTURING_GRID)

    def band_rows(south_gap, north_gap):
        rows = {}
        rows["south_outer"] = core[1] if south_gap == 0 else aligned(core[1] + south_gap, True)
        rows["south_inner"] = aligned(rows["south_outer"] + height + ROW_CHANNEL, True)
        rows["north_outer"] = core[3] - height if north_gap == 0 else aligned(core[3] - north_gap - height, False)
        rows["north_inner"] = aligned(rows["north_outer"] - ROW_CHANNEL - height, False)
        return rows

    rows = band_rows(EDGE_GAP, EDGE_GAP)
    middle = (rows["south_inner"] + height, rows["north_inner"])
    if middle[1] - middle[0] < 4 * ROW_CHANNEL:
        sys.exit(f"floorplan: outline {side} leaves no middle band")

    groups = {group: sorted(m["name"] for m in facts["macros"] if m["name"].startswith(prefix))
              for group, prefix in WEST_GROUPS.items()}
    slots = {
        "south": [(0, "south_outer"), (0, "south_inner"), (1, "south_outer"), (1, "south_inner")],
        "north": [(0, "north_outer"), (0, "north_inner"), (1, "north_outer"), (1, "north_inner")],
    }
    east = sorted((m for m in facts["macros"] if m["name"].startswith(EAST_PREFIXES)),
                  key=lambda m: (-ports_in_use(m["pins"]), m["name"]))
    east_rows = ["north_inner", "south_inner", "south_outer", "north_outer"]
    for macro, row_name in zip(east, east_rows):
        groups[f"east_{row_name}"] = [macro["name"]]
        slots[f"east_{row_name}"] = [(2, row_name)]

    # An outer memory of the eastern column whose outer face has no pin in use
    # goes flush with the core edge, and its column's inner row moves out with
    # it, so that the solve's part of the middle band grows.
    def outer_face_free(row_name):
        macro = next(m for m in east if groups[f"east_{row_name}"] == [m["name"]])
        toward, outer = ("N", "S") if row_name.startswith("south") else ("S", "N")
        orientation = orient(macro, toward)
        return not any(pin["used"] and TURN[orientation][pin["face"]] == outer for pin in macro["pins"])

    east_rows = band_rows(0.0 if outer_face_free("south_outer") else EDGE_GAP,
                          0.0 if outer_face_free("north_outer") else EDGE_GAP)
    column_rows = [rows, rows, east_rows]
    placed = sum(len(names) for names in groups.values())
    if placed != len(facts["macros"]):
        sys.exit(f"floorplan: {len(facts['macros']) - placed} memories belong to no band")
    by_name = {m["name"]: m for m in facts["macros"]}
    places = []
    for group, names in groups.items():
        if len(names) != len(slots[group]):
            sys.exit(f"floorplan: group {group} has {len(names)} memories for {len(slots[group])} places")
        toward = "N" if "south" in group else "S"
        for name, (column, row_name) in zip(names, slots[group]):
            macro = by_name[name]
            orientation = orient(macro, toward)
            places.append({
                "name": name,
                "x": columns[column],
                "y": column_rows[column][row_name],
                "orientation": orientation,
                "band": "south" if "south" in group else "north",
                "row": row_name,
                "dout_faces": sorted(dout_faces(macro, orientation)),
            })

    # Read-data strips: rows kept open next to each face that carries read
    # data, past the halo, for the registers that take it.
    depth = STRIP_ROWS * row
    strips = []
    for place in places:
        x0, y0 = place["x"], place["y"]
        x1, y1 = x0 + width, y0 + height
        for face in place["dout_faces"]:
            if face == "N":
                strips.append((x0, y1 + HALO, x1, y1 + HALO + depth))
            elif face == "S":
                strips.append((x0, y0 - HALO - depth, x1, y0 - HALO))
            else:
                sys.exit(f"floorplan: read data of {place['name']} on side face {face}")

    # Channels: each band's box over the memory columns, from the core edge to
    # the inner rows' faces, is a hard blockage apart from the strips.
    band_boxes = [
        (columns[0], core[1], columns[2], rows["south_inner"] + height),
        (columns[0], rows["north_inner"], columns[2], core[3]),
        (columns[2], core[1], columns[2] + width, east_rows["south_inner"] + height),
        (columns[2], east_rows["north_inner"], columns[2] + width, core[3]),
    ]
    # The strips beside the outer rows are channels too. They carry the outer
    # memories' side pins and the routes out of the row channels, and the
    # placer left them empty (1% of their area held cells in run 20), so as
    # placeable area they only diluted the utilization.
    outer_strips = []
    for row_name in ("south_outer", "north_outer"):
        outer_strips.append((core[0], rows[row_name] - HALO, columns[0], rows[row_name] + height + HALO))
        outer_strips.append((columns[2] + width, east_rows[row_name] - HALO, core[2], east_rows[row_name] + height + HALO))
    band_boxes.extend(outer_strips)
    channels = []
    for box in band_boxes:
        channels.extend(subtract(box, strips))

    # The east strip beside the inner rows is a soft blockage: global
    # placement keeps the solve's logic out of it, so that it carries the routes
    # between the eastern row channels and the middle band.
    east_edge = columns[2] + width
    soft = [(east_edge + HALO, east_rows[row_name] - HALO, core[2], east_rows[row_name] + height + HALO)
            for row_name in ("south_inner", "north_inner")]

    # The read-data strips are soft blockages too. Global placement then
    # leaves them to the read registers, which are fixed there before it, and
    # the repairs find room beside them. Filled with other logic, a strip had
    # no site for a repair buffer within 500 um, and the clock stage's repair
    # threw cells out of it across the memories (runs/r63_clock_stage_repair.rst).
    soft.extend(strips)

    macro_boxes = [(p["x"] - HALO, p["y"] - HALO, p["x"] + width + HALO, p["y"] + height + HALO) for p in places]
    blocked = union_area([*channels, *[(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])) for b in macro_boxes]])
    placeable = core_width * core_height - blocked

    # Pin edges: west and east over the middle band, north and south at the
    # mouths of the channels between the memory columns.
    west_channel = (columns[0] + width, columns[1])
    east_channel = (columns[1] + width, columns[2])
    pin_regions = {
        "west":        ("left", middle[0], middle[1]),
        "east":        ("right", middle[0], middle[1]),
        "north_clock": ("top", west_channel[0], west_channel[1]),
        "north_bus":   ("top", east_channel[0], core[2]),
        "south":       ("bottom", east_channel[0], east_channel[1]),
    }

    return {
        "side": side,
        "die": (0.0, 0.0, side, side),
        "core": core,
        "middle": middle,
        "columns": columns,
        "west_strip": west_strip,
        "places": places,
        "strips": strips,
        "channels": channels,
        "soft_blockages": soft,
        "placeable_area": placeable,
        "pin_regions": pin_regions,
    }


def utilization(facts, plan):
    tap_share = facts["tap_width"] / (2 * facts["tap_distance"])
    cells = facts["cell_area"] + facts["scan_area_increase"]
    return cells / plan["placeable_area"] + tap_share


def choose_side(facts, outline):
    if outline != "auto":
        return float(outline)
    grid = 2 * facts["site_width"] * 10
    side = snap_up(MAX_SIDE * 0.85, grid)
    while side <= MAX_SIDE:
        try:
            plan = arrange(facts, side)
        except SystemExit:
            side = snap(side + grid, MANUFACTURING_GRID)
            continue
        if utilization(facts, plan) <= TARGET_UTILIZATION:
            return side
        side = snap(side + grid, MANUFACTURING_GRID)
    return snap_down(MAX_SIDE, grid)


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def tcl_list(values):
    return "{" + " ".join(tcl_list(v) if isinstance(v, (list, tuple)) else f"{v}" for v in values) + "}"


def write_tcl(plan, path):
    lines = [
        "# ------------------------------------------------------------------------------",
        "# floorplan_plan.tcl : generated by flow/floorplan.py, do not edit",
        "# ------------------------------------------------------------------------------",
        "",
        f"set die_area    {tcl_list(plan['die'])}",
        f"set core_area   {tcl_list(plan['core'])}",
        f"set macro_halo  {HALO}",
        f"set macro_places {tcl_list([(p['name'], p['x'], p['y'], p['orientation']) for p in plan['places']])}",
        f"set channels    {tcl_list(plan['channels'])}",
        f"set soft_blockages {tcl_list(plan['soft_blockages'])}",
        f"set pin_regions {tcl_list([(name, *region) for name, region in plan['pin_regions'].items()])}",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("facts", help="JSON facts written by the floorplan stage")
    parser.add_argument("--outline", default="auto", help="die side in um, or auto for the target utilization")
    parser.add_argument("--tcl", required=True, help="Tcl plan to write")
    parser.add_argument("--json", required=True, help="JSON plan to write")
    arguments = parser.parse_args()

    with open(arguments.facts) as handle:
        facts = json.load(handle)

    side = choose_side(facts, arguments.outline)
    if side > MAX_SIDE:
        sys.exit(f"floorplan: outline {side} um is over the {MAX_SIDE} um cap")
    plan = arrange(facts, side)
    plan["utilization_estimate"] = utilization(facts, plan)
    plan["target_utilization"] = TARGET_UTILIZATION
    plan["settings"] = {
        "halo": HALO,
        "edge_gap": EDGE_GAP,
        "row_channel": ROW_CHANNEL,
        "column_channel": COLUMN_CHANNEL,
        "strip_rows": STRIP_ROWS,
        "max_side": MAX_SIDE,
    }

    write_tcl(plan, arguments.tcl)
    with open(arguments.json, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"floorplan: side {side:.2f} um, placeable {plan['placeable_area'] / 1e6:.3f} mm2, "
          f"estimated utilization {100 * plan['utilization_estimate']:.1f}%")


if __name__ == "__main__":
    main()
