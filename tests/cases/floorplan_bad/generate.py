#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# generate.py : small placed floorplan with three known faults
# ------------------------------------------------------------------------------
"""Writes placed.def and expected.txt for the floorplan check's failing case.

The layout follows the plan but for three faults: bank_h0 turns its busier port
to the core edge, sym_h_valid sits on the west edge, and chain 7 is two cells
longer than the others.
"""

from pathlib import Path

HERE = Path(__file__).resolve().parent
SCALE = 1000

MEMORY = "sky130_sram_2kbyte_1rw1r_32x512_8"
MEMORY_HEIGHT = 416.54
SCAN_CELL = "sky130_fd_sc_hd__sdfxtp_1"
SCAN_WIDTH = 9.66
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
TAP_WIDTH = 0.46
ROW_HEIGHT = 2.72

COLUMNS = [235.86, 978.96, 1722.06]
ROWS = {"south_outer": 60.36, "south_inner": 557.16, "north_inner": 1626.66, "north_outer": 2123.46}
PLACES = [
    ("bank_h0", 0, "south_outer"), ("bank_h1", 0, "south_inner"),
    ("bank_h2", 1, "south_outer"), ("bank_h3", 1, "south_inner"),
    ("ls0", 2, "south_outer"), ("ls1", 2, "south_inner"),
    ("bank_v0", 0, "north_outer"), ("bank_v1", 0, "north_inner"),
    ("bank_v2", 1, "north_outer"), ("bank_v3", 1, "north_inner"),
    ("chol0", 2, "north_outer"), ("chol1", 2, "north_inner"),
]

# Every memory has only port 0 in use here, which lies on the south face, so
# the south band is flipped and the north band is not.
FAULTY_MEMORY = "bank_h0"

# Chain lengths: chain 6 also holds a read data register, chain 7 is faulty
LENGTHS = [2, 2, 2, 2, 2, 2, 2, 4]
REGISTER_CHAIN = 6

PINS = [
    ("clk_core", "INPUT", 950.0, 2600.0),
    ("scan_en", "INPUT", 1700.0, 0.0),
    ("sym_h_valid", "OUTPUT", 0.0, 1300.0),
    ("sym_ready", "INPUT", 2600.0, 1300.0),
] + [(f"scan_in[{i}]", "INPUT", 1665.0 + 2 * i, 0.0) for i in range(8)] \
  + [(f"scan_out[{i}]", "OUTPUT", 1685.0 + 2 * i, 0.0) for i in range(8)]


def dbu(value):
    return int(round(value * SCALE))


def main():
    components = []
    for name, column, row in PLACES:
        orient = "FS" if row.startswith("south") else "N"
        if name == FAULTY_MEMORY:
            orient = "N"
        components.append(f"- {name}.u_macro {MEMORY} + FIXED ( {dbu(COLUMNS[column])} {dbu(ROWS[row])} ) {orient} ;")

    # Scan cells in one row of the middle band, a tap after every second cell
    nets = []
    x = 300.0
    y = 1300.0
    cell_area = 0.0
    for chain, length in enumerate(LENGTHS):
        previous = f"( PIN scan_in[{chain}] )"
        for index in range(length):
            name = f"chain{chain}_reg{index}"
            components.append(f"- {name} {SCAN_CELL} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
            nets.append(f"- {name}_scan_in {previous} ( {name} SCD ) + USE SIGNAL ;")
            previous = f"( {name} Q )"
            x += SCAN_WIDTH
            cell_area += SCAN_WIDTH * ROW_HEIGHT
            if index % 2:
                components.append(f"- tap_{chain}_{index} {TAP} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
                x += TAP_WIDTH
                cell_area += TAP_WIDTH * ROW_HEIGHT
        if chain == REGISTER_CHAIN:
            nets.append(f"- bank_h1_rdata0_scan_in {previous} ( bank_h1.rdata0_reg SCD ) + USE SIGNAL ;")
            previous = "( bank_h1.rdata0_reg Q )"
        nets.append(f"- scan_out_net_{chain} {previous} ( PIN scan_out[{chain}] ) + USE SIGNAL ;")

    # Read data register of bank_h1 above its top face, on chain 6
    register_x = COLUMNS[0] + 141.44 - SCAN_WIDTH / 2
    register_y = ROWS["south_inner"] + MEMORY_HEIGHT + 10.0
    components.append(f"- bank_h1.rdata0_reg {SCAN_CELL} + PLACED ( {dbu(register_x)} {dbu(register_y)} ) N ;")
    nets.append("- bank_h1_dout0_0 ( bank_h1.u_macro dout0[0] ) ( bank_h1.rdata0_reg D ) + USE SIGNAL ;")
    cell_area += SCAN_WIDTH * ROW_HEIGHT

    clock_loads = " ".join(f"( {c.split()[1]} CLK )" for c in components if SCAN_CELL in c)
    enable_loads = " ".join(f"( {c.split()[1]} SCE )" for c in components if SCAN_CELL in c)
    nets.append(f"- clk_core ( PIN clk_core ) {clock_loads} + USE CLOCK ;")
    nets.append(f"- scan_en ( PIN scan_en ) {enable_loads} + USE SIGNAL ;")

    # Rows sized for 55% use: the scan row, the register's row and two pieces
    # at the core's corners, which mark its extent
    corner_sites = 31
    register_sites = 66
    spare = cell_area / 0.55 / ROW_HEIGHT - (2 * corner_sites + register_sites) * TAP_WIDTH
    rows = [
        f"ROW ROW_0 unithd {dbu(300.0)} {dbu(y)} N DO {int(spare / TAP_WIDTH)} BY 1 STEP {dbu(TAP_WIDTH)} 0 ;",
        f"ROW ROW_1 unithd {dbu(register_x - 10.12)} {dbu(register_y)} N DO {register_sites} BY 1 STEP {dbu(TAP_WIDTH)} 0 ;",
        f"ROW ROW_2 unithd {dbu(10.12)} {dbu(10.88)} N DO {corner_sites} BY 1 STEP {dbu(TAP_WIDTH)} 0 ;",
        f"ROW ROW_3 unithd {dbu(2589.88 - corner_sites * TAP_WIDTH)} {dbu(2589.12 - ROW_HEIGHT)} N DO {corner_sites} BY 1 STEP {dbu(TAP_WIDTH)} 0 ;",
    ]

    pins = []
    for name, direction, px, py in PINS:
        layer = "met2" if py in (0.0, 2600.0) else "met3"
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"  + PORT + LAYER {layer} ( -140 -140 ) ( 140 140 ) + PLACED ( {dbu(px)} {dbu(py)} ) N ;")

    special = [
        "- VDD ( * VPWR ) + USE POWER",
        f"  + ROUTED met5 1600 + SHAPE STRIPE ( 0 {dbu(1313.6)} ) ( {dbu(2600.0)} {dbu(1313.6)} )",
        f"  NEW met4 1600 + SHAPE STRIPE ( {dbu(40.0)} {dbu(1200.0)} ) ( {dbu(40.0)} {dbu(1400.0)} )",
        f"  NEW met1 480 + SHAPE FOLLOWPIN ( {dbu(300.0)} {dbu(1300.0)} ) ( {dbu(600.0)} {dbu(1300.0)} ) ;",
    ]

    blockage = f"- PLACEMENT RECT ( {dbu(COLUMNS[0])} {dbu(10.0)} ) ( {dbu(COLUMNS[2] + 683.1)} {dbu(50.36)} ) ;"

    text = "\n".join([
        "# placed.def : generated by tests/cases/floorplan_bad/generate.py, do not edit",
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        "DESIGN xpic ;",
        f"UNITS DISTANCE MICRONS {SCALE} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(2600.0)} {dbu(2600.0)} ) ;",
        *rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        "BLOCKAGES 1 ;", blockage, "END BLOCKAGES",
        "SPECIALNETS 1 ;", *special, "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS",
        "END DESIGN",
        "",
    ])
    (HERE / "placed.def").write_text(text)
    (HERE / "expected.txt").write_text("\n".join([
        "# expected.txt : generated by tests/cases/floorplan_bad/generate.py, do not edit",
        f"FAIL orientation: {FAULTY_MEMORY}.u_macro turns its busier port 0 to S",
        "FAIL pins: sym_h_valid is on the W edge, not E",
        "FAIL scan: chain lengths 2 to 4 differ by more than one",
        "",
    ]))


if __name__ == "__main__":
    main()
