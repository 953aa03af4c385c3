.. -----------------------------------------------------------------------------
.. integration.rst : notes for placing XPIC in the chip
.. -----------------------------------------------------------------------------

===============================================================================
XPIC integration notes
===============================================================================

1 Block
===============================================================================

XPIC is one flat hard block in the sky130 high-density library
(sky130_fd_sc_hd) with twelve ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros
inside it. The chip carries one instance. Its ports, registers and reset
behaviour are given in the interface specification (doc/interface.rst), and
its function, floorplan and clocking in the specification (doc/spec.rst).

The outline is near-square and is sized from 55% standard-cell utilization
over the placeable area. It is frozen at a 2,585.2 um square (6.683 mm2) at
N = 6, with 54.0% utilization at the start of placement (run 42,
specification, section 15.1). Inside the block, signals route on met1 to
met4, clocks on met3 and met4, and power on met4 and met5.

2 Pin sides
===============================================================================

The pins are placed on the edge that faces their partner in the chip, as
below (flow/pins.tcl and flow/floorplan.py, commit 1ce5514). The positions are
those at the 2,585.2 um outline of run 31, in um from the die's south-west
corner. Pins on
the west and east edges are on met3 and those on the north and south edges on
met2.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Edge
     - Partner
     - Pins
   * - west, 960 to 1,627
     - channelizer
     - clk_smp, rst_smp_n, smp_*, desc_h_*, desc_v_*
   * - east, 960 to 1,627
     - burst tracking
     - sym_h_*, sym_v_*, sym_ready
   * - north, 867 to 967
     - clock generator, reset control
     - clk_core, rst_core_n
   * - north, 1,650 to 2,575
     - APB bridge, reset control
     - pclk, rst_apb_n, apb_*
   * - south, 1,650 to 1,750
     - chip scan controller
     - scan_in[7:0], scan_out[7:0], scan_en, scan_mode
   * - west and east
     - chip power grid
     - VDD and VSS at the ends of the met5 straps

The west and east pins face the middle band of the floorplan between the
western columns' inner rows, and the north and south pins sit at the mouths of
the channels between the macro columns.

3 Clocks
===============================================================================

The block takes three functional clocks, which are asynchronous to each other,
and the chip's test clock in shift mode. Their sources are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 38 34

   * - Clock
     - Frequency
     - Source
     - Notes
   * - clk_core
     - 106.25 MHz
     - chip clock generator
     - insertion delay 3.5 to 4.0 ns at ss
   * - clk_smp
     - 76.8 MHz
     - channelizer output clock
     - asynchronous to clk_core
   * - pclk
     - 50 MHz
     - APB bus clock
     - asynchronous to clk_core
   * - test clock
     - 25 MHz
     - chip scan controller
     - drives all three clock pins in shift mode

The clk_core insertion delay from the block's pin to every flop and every
clocked SRAM pin is held from 3.5 to 4.0 ns at the ss corner (1.60 V, 100 C),
with a skew of at most 0.6 ns. This matches the channelizer and tracking
neighbours, whose trees are near 4 ns at the same corner, so the chip can feed
all three from one balanced point and the port budgets hold. At ff the tree
cells are 2.1 to 2.8 times faster, and the block reports its ff insertion
delay rather than holding it in the window. The chip's tree should therefore
balance the neighbours against the block at ss and check the ff spread in its
own timing. The clock tree of run c5 (commit 49f5ae3), built on the placement
of run 20 before the floorplan of run 31, gives 3.522 to 3.980 ns with a skew
of 0.457 ns at ss on placed wire estimates, and 1.387 to 1.597 ns with a skew
of 0.210 ns at ff. On its global routes it gives 3.854 to 4.747 ns with a skew
of 0.893 ns at ss, so the window is not met yet (specification, section 16).

The port budgets count from the mean clock arrival at the block's registers.
They are given per port in the interface specification, section 1. In shift
mode the chip must route its test clock to clk_core, clk_smp and pclk, which
the block's shift constraints treat as one synchronous clock.

4 Resets
===============================================================================

Each reset is active low, is asserted asynchronously and is released through a
synchronizer inside the block. The resets may be asserted and released in any
order, alone or together, and need no sequencing between them. Each must be
held low for at least the length below while every clock it reaches is
running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clocks reached
     - Minimum length (ns)
   * - rst_core_n
     - clk_core, pclk, clk_smp
     - 320
   * - rst_smp_n
     - clk_smp, clk_core
     - 210
   * - rst_apb_n
     - pclk, clk_core, clk_smp
     - 320

At power-on the three resets should be held together for at least 320 ns after
all three clocks run. Software then waits 100 ns after rst_core_n rises before
its first register access, because an access in the first two or three pclk
cycles after the block's synchronized core reset releases still ends with
apb_slverr. It then runs the bring-up of the interface specification,
section 7. In shift mode the chip must hold the three resets high, and
scan_mode bypasses the block's reset synchronizers. A reset of one domain alone is
allowed in operation, and its outcome is given in the interface specification,
section 8.

5 Power
===============================================================================

The block has one supply net, VDD, and one ground net, VSS, which join the
cells' VPWR and VGND pins and the macros' vccd1 and vssd1 pins. Its grid
(flow/pdn.tcl, commit ba2b280) uses met1 rails, vertical met4 straps of
1.60 um at a pitch of 27.14 um and horizontal met5 straps of 1.60 um at a
pitch of 27.20 um, which reach the die edge, cross the macros and join their
met4 supply pins. The grid is fed at both ends of every met5 strap, on the
west and east edges, and the chip grid must connect every one of these ends.

Static IR drop inside the block stays within 3% per rail, measured from the
met5 feed points and counting 5 mW per SRAM (60 mW for the twelve) with the
cells' power at the activity of the workload run. Drops in series add, so the
chip's own limit for a rail is shared between the levels. The chip grid may
drop, up to the block's feed points, no more than the chip's limit less the
block's 3%. No IR-drop analysis has run yet.

6 Scan
===============================================================================

Every flop of the block is a scan flop, stitched into eight chains whose
lengths differ by at most one. Chain i runs from scan_in[i] to scan_out[i].
Chains that change clock domain pass through a lockup latch inside the block,
so the chip can shift all eight from its one test clock. Shift runs at 25 MHz
with scan_en and scan_mode at 1, and every functional reset held high. The
scan ports' budget is 16 ns on each side of the 40 ns shift period, which
leaves 40% of it to the tester and the chip's scan routing. In functional
operation scan_en and scan_mode must be 0. The flow stitches the chains at
placement, and their lengths will be given with the routed netlist.

7 Hand-off views
===============================================================================

The Makefile builds the views below from the signed-off database. Every view
is built from the repository, and none is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - the layout, macros merged
   * - LEF
     - outline, pins with their layers and sides, obstructions
   * - Liberty
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - netlist
     - the routed netlist with scan chains, in Verilog
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - constraints for the func mode and for the shift mode

The SRAM macros come with a typical-only timing model. Every path through a
macro in the ss and ff Liberty views rests on that model, so those arcs are
estimates. The specification, section 14, gives the read budget that depends
on it.

8 Status
===============================================================================

The block's state at commit 8b084b4 is below. The specification, section 18,
gives the full list with the record of each item.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Item
     - State
     - Record
   * - RTL at full size, N = 6
     - frozen
     - commit 020ecd9
   * - outline
     - frozen
     - 2,585.2 um square, 6.683 mm2
   * - routed layout and GDS
     - done
     - run 42, commit 8b084b4: build/final/xpic.def, xpic.v, xpic.odb and
       xpic.gds, made by ``make eco gds``
   * - clock tree
     - window and skew not met at ss
     - run 42: clk_core reaches its registers 3.887 to 4.941 ns after the
       port at ss (the neighbours' trees are about 4 ns), 1.378 to
       1.709 ns at ff
   * - whole sign-off run
     - made, not signed off
     - run 42; open items in signoff/pending
   * - hand-off views (LEF abstract, timing views)
     - not made
     - 

The clock latency of the block is the figure that the chip's tree must
balance against: about 4.2 ns at ss on average, spread over 1.0 ns, and
about 1.5 ns at ff. No abstract or timing view has been written; the routed
DEF and GDS are the hand-off until they are.
