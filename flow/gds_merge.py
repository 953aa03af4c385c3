#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_merge.py : routed DEF and kit cell layouts into one GDS
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db

# li1 and met1 to met5
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
THREADS = 3

# Smallest enclosed area of each metal in um2, rules m1.7 to m5.7
HOLE_AREAS = {68: 0.14, 69: 0.14, 70: 0.2, 71: 0.2, 72: 0.14}
VIA_PREFIX = "VIA_"


def fail(message):
    sys.exit(f"gds_merge: {message}")


def placed_cells(cell):
    """Instances of the top cell by master, vias left out."""
    layout = cell.layout()
    counts = collections.Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith(VIA_PREFIX):
            counts[name] += instance.size()
    return counts


def def_components(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if found:
                return int(found[1])
    fail(f"{path} has no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cells' GDS.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--top", default="xpic", help="design name in the DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF, in that order")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--out", required=True, help="GDS to write")
    arguments = parser.parse_args()

    # --------------------------------------------------------------------------
    # LEF/DEF reader settings
    # --------------------------------------------------------------------------

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF files relative to the DEF's folder and would
    # lose every via of a DEF streamed from elsewhere, so the LEF files are
    # given here as absolute paths and nothing is read beside the DEF.
    config.lef_files = [str(Path(path).resolve()) for path in arguments.lef]
    config.read_lef_with_def = False

    # Placement blockages and regions are floorplan data on layers without a
    # GDS number, not mask shapes.
    config.produce_placement_blockages = False
    config.produce_regions = False

    # --------------------------------------------------------------------------
    # Routed design
    # --------------------------------------------------------------------------

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if not layout.has_cell(arguments.top):
        fail(f"{arguments.def_file} holds no design {arguments.top}")
    top = layout.cell(arguments.top)

    unnumbered = [layout.get_info(layer).name for layer in layout.layer_indexes()
                  if layout.get_info(layer).layer < 0 and not top.bbox_per_layer(layer).empty()]
    if unnumbered:
        fail(f"the layer map gives no GDS number to {', '.join(unnumbered)}")

    # --------------------------------------------------------------------------
    # Cell layouts
    # --------------------------------------------------------------------------

    # The cells made from LEF abstracts are emptied, so that each takes its
    # shapes from the GDS of the same name alone.
    abstracts = {}
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.name.startswith(VIA_PREFIX):
            cell.clear()
            abstracts[cell.name] = index

    for path in arguments.gds:
        before = {cell.name for cell in layout.each_cell()}
        incoming = db.Layout()
        incoming.read(path)
        clashes = sorted({cell.name for cell in incoming.each_cell()} & before - abstracts.keys())
        if clashes:
            fail(f"{path} holds cells that the design already has: {', '.join(clashes[:5])}")
        layout.read(path)

    empty = sorted(name for name, index in abstracts.items() if layout.cell(index).bbox().empty())
    if empty:
        fail(f"{len(empty)} cells have no layout: {', '.join(empty[:10])}")

    # --------------------------------------------------------------------------
    # Pin shapes as metal
    # --------------------------------------------------------------------------

    # The router's wires end at the port shapes, which the reader puts on the
    # pin datatype only, so a copy on the drawing datatype closes the metal.
    copied = 0
    for number in METAL_LAYERS:
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if info.layer == number and info.datatype == PIN_DATATYPE:
                pins = db.Region(top.shapes(layer))
                top.shapes(drawing).insert(pins)
                copied += pins.count()
    print(f"gds_merge: {copied} pin shapes copied to the drawing datatype")

    # --------------------------------------------------------------------------
    # Small enclosed holes
    # --------------------------------------------------------------------------

    # The router can leave a hole in a met3 loop below the kit's smallest
    # enclosed area, which its own rules do not see. Each such hole is filled
    # in the top cell. A hole lies inside one shape, so no net changes.
    store = db.DeepShapeStore()
    store.threads = THREADS
    for number, area in HOLE_AREAS.items():
        drawing = layout.layer(number, DRAWING_DATATYPE)
        metal = db.Region(top.begin_shapes_rec(drawing), store)
        holes = metal.holes().with_area(0, round(area / layout.dbu ** 2), False).flatten()
        for hole in holes.each():
            box = hole.bbox().to_dtype(layout.dbu)
            print(f"gds_merge: filled a hole of {hole.area() * layout.dbu ** 2:.3f} um2 in {number}/{DRAWING_DATATYPE} "
                  f"at ({box.center().x:.3f}, {box.center().y:.3f})")
        top.shapes(drawing).insert(holes)
    del store

    # --------------------------------------------------------------------------
    # Write the design's tree alone
    # --------------------------------------------------------------------------

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)
    expected = placed_cells(top)
    del layout

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    # The file takes its name only once it has been read back.
    out = Path(arguments.out)
    part = out.with_name(out.name + ".part")
    out.unlink(missing_ok=True)
    out.parent.mkdir(parents=True, exist_ok=True)
    merged.write(str(part), save)
    del merged

    # --------------------------------------------------------------------------
    # Read back
    # --------------------------------------------------------------------------

    written = db.Layout()
    written.read(str(part))
    tops = [cell.name for cell in written.top_cells()]
    if tops != [arguments.top]:
        fail(f"{arguments.out} has the top cells {tops}, not {arguments.top} alone")
    found = placed_cells(written.cell(arguments.top))
    if found != expected:
        fail(f"{arguments.out} does not place the cells that the DEF places")
    components = def_components(arguments.def_file)
    if sum(found.values()) != components:
        fail(f"{arguments.out} places {sum(found.values())} cells, the DEF {components}")
    empty = sorted(cell.name for cell in written.each_cell() if cell.bbox().empty())
    if empty:
        fail(f"{arguments.out} holds empty cells: {', '.join(empty[:10])}")

    macros = {name: count for name, count in found.items() if not name.startswith("sky130_fd_sc_hd__")}
    layers = sorted(f"{written.get_info(layer).layer}/{written.get_info(layer).datatype}" for layer in written.layer_indexes()
                    if not written.cell(arguments.top).bbox_per_layer(layer).empty())
    box = written.cell(arguments.top).dbbox()
    part.rename(out)
    print(f"gds_merge: top cell {arguments.top}, {written.cells()} cells, {sum(found.values())} placed instances of {len(found)} masters")
    print(f"gds_merge: macros {', '.join(f'{name} x{count}' for name, count in sorted(macros.items())) or 'none'}")
    print(f"gds_merge: extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    print(f"gds_merge: layers {' '.join(sorted(layers, key=lambda text: tuple(map(int, text.split('/')))))}")


if __name__ == "__main__":
    main()
