.. -----------------------------------------------------------------------------
.. integration.rst : datasheet of XPIC for chip integration
.. -----------------------------------------------------------------------------

===============================================================================
XPIC integration datasheet
===============================================================================

1 Block
===============================================================================

The block is not signed off. Run 79, ``make signoff`` of commit a28f571 at
N = 4, ended SIGNOFF FAIL on 52 pins over the slew limit at ss and 2 at tt
(section 9); setup, hold and the clock pins' slew pass.
The last signed-off layout is that of release 1.3 (run 73, commit 967774e,
N = 6), whose RTL has faults that were repaired since (release history,
section 1), so it is not the current block either.

XPIC is one flat hard block in the sky130 high-density library
(sky130_fd_sc_hd) with twelve ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros
inside. The chip carries one instance. The outline is a 2,585.2 um square
(6.683 mm2), frozen with the RTL. Its ports, registers and reset behaviour are
given in the interface specification, and its function, floorplan and
clocking in the specification.

Run 79 built the final database, made the whole sign-off run on it, and
built and checked its hand-off views by ``make views views_check
views_check_fails`` with the view scripts of the same commit. Sections 1 and
9 give run 79's figures. The figures of sections 2 to 8 were measured on
run 75 (commit 3560359), the layout of the same block at N = 4 before the
faster solve and filter, and were not measured again on runs 77 and 79;
where run 75 did not produce a figure, the figure is run 73's and describes
release 1.3's layout at N = 6. The pins, grid and outline are the same in
each of them. The
views are rebuilt from whatever database ``FINAL_DIR`` holds.

1.1 Changes since release 1.3
-------------------------------------------------------------------------------

The ports and the register map are those of release 1.3. The following table
gives the changes in rates and behaviour that a user of release 1.3 must take
up. The interface specification gives each of them in full.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Item
     - Release 1.3
     - Current (commit a28f571)
   * - Lane count N, VERSION
     - 6, 0x00060100
     - 4, 0x00040100
   * - Rated input per polarization
     - 12 Msym/s, 24 Msample/s
     - 8 Msym/s, 16 Msample/s (interface specification, section 2)
   * - Sustained rate
     - one 512-symbol pair per 4,267 clk_core cycles
     - one 512-symbol pair per 6,400 clk_core cycles
   * - NOISE
     - [15:0], noise power per sample in units of 4 LSB squared, read at
       each system of the solve
     - [23:0], noise power per complex sample in units of 2^-6 LSB squared
       with the samples' quantization noise included, taken when the solve
       accepts a pair and held for the pair (interface specification,
       sections 6.1 and 6.2)
   * - Input level of the precision
     - not specified
     - -9 to -35 dBFS, the RMS magnitude of the complex samples against
       2,048 LSB (interface specification, section 2)
   * - Descriptor lead
     - 1,152 samples before the start, with no allowance for desc_*_ready
       held low before a decision
     - 1,152 samples, counted from the edge at which the descriptor is
       taken, which can come up to 18 samples and 98 clk_core cycles after
       it is presented. A descriptor presented 1,200 samples ahead to a store
       with a free slot is taken with the lead at N = 4 (interface
       specification, section 3.2)
   * - Stall on sym_ready that loses nothing
     - 80 symbol periods, 708 clk_core cycles at N = 6
     - 78 symbol periods, 9.75 us or 1,035 clk_core cycles at N = 4, for
       plans whose bursts of a polarization start at least 1,024 samples
       apart (interface specification, section 4.5)
   * - Pairing
     - the overlapping burst that overlaps most
     - the overlapping burst that starts first (specification, section 9)
   * - Overtaken bursts
     - every burst of an overrun pair ends with a drop beat
     - a burst overtaken before its first beat sends nothing, and the other
       burst of its pair can still be sent. CNT_OVERRUN leaves out bursts cut
       at a loss of the time base (interface specification, sections 4.4 and
       6.1)

2 Pins
===============================================================================

Each pin sits on the edge that faces its partner in the chip. Signal pins on
the north and south edges are met2 rectangles of 0.14 x 0.485 um, and those on
the west and east edges met3 rectangles of 0.80 x 0.30 um, each flush with the
outline. The supply pins are met5 rectangles at the ends of the met5 straps
(section 6). The floorplan gives each interface its range of the edge, and
the pin placer orders the pins within it, so the positions can change from
one layout run to the next. Run 75 places most signal pins elsewhere than
run 73 did, within the same edges, so a chip floorplan made for release 1.3
must take the positions below. The following table gives the positions in
run 75's final DEF, in um along the edge from the die's south-west corner
(upwards on the west and east edges, eastwards on the north and south
edges).

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 22 40

   * - Edge
     - Group
     - Pins
     - Position (um)
     - Partner
   * - west
     - smp_h_data, smp_h_valid
     - 25
     - 960.5 to 993.1
     - channelizer, H stream
   * - west
     - clk_smp
     - 1
     - 1,271.9
     - channelizer output clock
   * - west
     - desc_h_*, desc_v_*
     - 132
     - 1,338.6 to 1,590.2
     - channelizer, burst descriptors
   * - west
     - rst_smp_n
     - 1
     - 1,499.1
     - reset control
   * - west
     - smp_v_valid, smp_frame, smp_v_data
     - 26
     - 1,591.5 to 1,625.5
     - channelizer, V stream and frame mark
   * - east
     - sym_h_*, sym_v_*, sym_ready
     - 101
     - 1,199.9 to 1,456.9
     - burst tracking
   * - north
     - clk_core, rst_core_n
     - 2
     - 965.3 and 966.2
     - chip clock generator, reset control
   * - north
     - apb_*, pclk, rst_apb_n
     - 83
     - 1,649.8 to 2,564.3
     - APB bridge, reset control
   * - south
     - scan_en, scan_mode, scan_in[0], scan_out[7:0]
     - 11
     - 1,649.8 to 1,663.6
     - chip scan controller
   * - south
     - scan_in[7:1]
     - 7
     - 1,740.9 to 1,749.2
     - chip scan controller

On the west edge 24 descriptor data pins lie from 1,338.6 to 1,369.9 um,
and the other 108 descriptor pins from 1,443.3 to 1,590.2 um, among them
desc_h_ready (1,458.3 um), desc_v_ready (1,465.1 um), desc_v_valid
(1,515.4 um) and desc_h_valid (1,543.9 um), with rst_smp_n between them.
smp_frame (1,592.9 um) stands between smp_v_valid and the V stream's data.
On the east edge the data pins lie from 1,199.9 to 1,346.7 um and the tags,
last, valid and sym_ready (1,413.4 um) from 1,364.4 to 1,456.9 um. On the
north edge 80 APB pins, rst_apb_n (1,693.0 um) and pclk (1,705.0 um) among
them, lie from 1,649.8 to 1,729.8 um, and apb_enable, apb_addr[1] and
apb_addr[0] at 2,559.7 to 2,564.3 um. On the south edge the scan outputs
are interleaved with scan_en, scan_mode and scan_in[0]. The LEF abstract
gives every pin by name, and ``make views_check`` compares each one with the
final DEF.

3 Clocks
===============================================================================

3.1 Sources
-------------------------------------------------------------------------------

The block takes three functional clocks, which are asynchronous to each other,
and the chip's test clock in shift mode, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 30 28

   * - Clock
     - Frequency
     - Period (ns)
     - Source
     - Pin
   * - clk_core
     - 106.25 MHz
     - 9.4118
     - chip clock generator
     - north
   * - clk_smp
     - 76.8 MHz
     - 13.0209
     - channelizer output clock
     - west
   * - pclk
     - 50 MHz
     - 20.0
     - APB clock
     - north
   * - test clock
     - 25 MHz
     - 40.0
     - chip scan controller
     - all three clock pins

3.2 Insertion delay at the ports
-------------------------------------------------------------------------------

The insertion delay runs from the clock pin to the clock pins of the block's
registers and memories. Three sources give it. The acceptance report reads
clk_core's sinks on the sign-off run's own parasitics at ss and ff. The
sign-off run gives the mean clock arrival at the registers, from which its
port budgets count. Both count the constraints' driving cell
(``sky130_fd_sc_hd__buf_4``) ahead of the pin. The timing models of section 8
carry the delay of each clock from its pin as clock-tree arcs, on the views'
SPEF and without on-chip variation or a driver. The table gives their arcs
for an ideal edge at the pin (the first slew index), and their mean is the
clock arrival at the register that the port budgets take as their reference,
timed on the same SPEF without a driver. The following table gives the three.
Every figure of the table is run 75's.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Clock
     - Source
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - clk_core
     - acceptance report, sign-off SPEF, run 75
     - 3.464 to 4.175, mean 3.835
     - not measured
     - 1.291 to 1.584, mean 1.450
   * - clk_core
     - sign-off run, sign-off SPEF, run 75
     - mean 3.836
     - mean 2.162
     - mean 1.450
   * - clk_core
     - timing models, views' SPEF, run 75
     - 3.115 to 3.876, mean 3.515
     - 1.740 to 2.183, mean 1.975
     - 1.156 to 1.461, mean 1.327
   * - clk_smp
     - sign-off run, sign-off SPEF, run 75
     - mean 3.947
     - mean 2.164
     - mean 1.440
   * - clk_smp
     - timing models, views' SPEF, run 75
     - 3.653 to 3.784, mean 3.741
     - 1.998 to 2.080, mean 2.050
     - 1.327 to 1.387, mean 1.364
   * - pclk
     - sign-off run, sign-off SPEF, run 75
     - mean 3.783
     - mean 2.084
     - mean 1.385
   * - pclk
     - timing models, views' SPEF, run 75
     - 3.460 to 3.681, mean 3.639
     - 1.896 to 2.020, mean 1.998
     - 1.259 to 1.341, mean 1.328

The acceptance report reads ss and ff only, so clk_core has no tt figure from
it. In run 75 it places 1,601 of clk_core's 18,170 sinks above the
specification's window of 3.5 to 4.0 ns at ss and 35 below (section 9), and
measures a skew of 0.711 ns at ss and 0.293 ns at ff, over the limit of 0.6 ns
at ss. Run 75's models' clk_core arcs span 0.761 ns at ss and 0.305 ns at ff.
clk_smp and pclk pass a chain of delay buffers behind their pins, so that in
shift mode the one test clock reaches every register of the three trees at
about clk_core's arrival.

3.3 Balancing clk_core
-------------------------------------------------------------------------------

The channelizer and tracking neighbours have clock trees near 4 ns at ss, and
the descriptor and symbol budgets assume that their registers and the block's
registers are clocked together. The block's registers see clk_core at its
mean insertion delay after the pin, so the chip's tree must bring clk_core to
the block's pin earlier than to the neighbours' pins by the block's mean less
the neighbours' insertion, or later where that difference is negative. With a
neighbour at 4.0 ns the block's pin is clocked 0.16 ns later at ss on the
sign-off figure of run 75, which counts the constraints' driver, and 0.49 ns
later on its models' figure, which starts at the pin. The same holds for
clk_smp against the channelizer and for pclk against the APB bridge.

The tree cells are 2.6 to 2.8 times faster at ff in runs 73 and 75, and the
neighbours' ff insertion is not known to this block. The chip must therefore
check the offset at ff in its own timing. At an input, the hold slack of
section 3.4 bounds how much later than its sender the block may be clocked,
and the setup slack how much earlier. At an output the two change places.

3.4 Port budgets and slacks
-------------------------------------------------------------------------------

The budgets of the interface specification, section 1, count from the mean
clock arrival at the block's registers. In the hand-off SDC they stand as
port delays against a reference pin, a register clock pin of the block whose
arrival is nearest that mean at each corner. The following table gives the
worst slack at each interface of run 75 with those budgets, from the hand-off
netlist, SPEF and SDC, as the block's sign-off times them (5% on-chip
variation).

.. list-table::
   :header-rows: 1
   :widths: 26 12 20 20 22

   * - Interface
     - Budget (ns)
     - Setup, ss (ns)
     - Hold, ff (ns)
     - Hold, ss (ns)
   * - smp_* inputs, clk_smp
     - 5.9
     - 1.684
     - 0.154
     - 0.709
   * - desc_* inputs, clk_core
     - 3.8
     - 0.918
     - 0.109
     - 0.506
   * - desc_*_ready outputs
     - 3.8
     - 0.544
     - 0.462
     - 1.632
   * - sym_ready input
     - 4.7
     - 0.347
     - 0.282
     - 0.857
   * - sym_* outputs
     - 4.7
     - 0.363
     - 0.539
     - 1.802
   * - apb_* inputs, pclk
     - 7.0
     - 6.058
     - 0.131
     - 0.661
   * - apb_* outputs
     - 7.0
     - 8.705
     - 0.627
     - 1.902

The reserved descriptor bits (desc_h_data[63:52] and desc_v_data[63:52]),
apb_enable, apb_addr[1] and apb_addr[0] drive no cell in run 75's netlist,
so they have no slack. The reset ports carry no budget in the functional
mode. Their paths to the reset synchronizers are bounded to 9.4 ns, with
6.848 ns of slack at ss in run 75 (rst_core_n).

4 Resets
===============================================================================

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. The resets may be asserted and
released in any order, alone or together, and need no sequencing between
them. Each must be held low for at least the length below while every clock
that it reaches is running, which is sixteen periods of the slowest of those
clocks (specification, section 5.1).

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

A shorter pulse resets its own domain, but the outcome in the other domains is
then not specified. At power-on the three resets are held together for at
least 320 ns after all three clocks run. Software waits 100 ns after
rst_core_n rises before its first register access, because an access in the
first two or three pclk cycles after the core reset releases still ends with
apb_slverr (interface specification, section 8). A reset of one domain alone
is allowed in operation, with the outcome that the interface specification,
section 8, gives. In shift mode the chip holds the three resets high, and
scan_mode bypasses the reset synchronizers.

5 Scan
===============================================================================

5.1 Chains
-------------------------------------------------------------------------------

Every flop of the block is a scan flop, stitched into eight chains whose
lengths differ by at most one flop. Chain i runs from scan_in[i] to
scan_out[i], and a chain that changes clock domain passes a lockup latch
(``sky130_fd_sc_hd__dlxtn``), so the chip can shift all eight from its one
test clock. Every clock gate has its test enable on scan_en. The following
table gives the chains of run 75 as the stitch stage wrote them
(scan_chains.json in the flow's build folder).

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Chain
     - Flops
     - Lockup latches
     - Domains
   * - 0
     - 2,404
     - 1, after flop 991
     - clk_smp (sample FIFOs and their synchronizers), then clk_core
   * - 1 to 6
     - 2,403 each
     - none
     - clk_core
   * - 7
     - 2,403
     - 1, after flop 2,317
     - clk_core, then pclk (APB)

The 19,225 scan flops are all on chains. Run 75's scan trace found every
scan flop on a chain, and its shift simulation flushed a pattern through the
eight chains of 2,403 and 2,404 cells in 5,208 shift cycles, in four states
and in two states, with no mismatch. A netlist with one cell cut out of chain
5 fails the trace and both simulations, and one whose output gate has its
test enable tied to its functional enable fails both simulations on the two
chains behind that gate.

5.2 Shift mode
-------------------------------------------------------------------------------

In shift mode the chip drives the same 25 MHz test clock into clk_core,
clk_smp and pclk, and the block's constraints treat the three trees as one
clock. The following table gives the shift mode's settings, which the shift
SDC of section 8 holds with every value resolved.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Setting
   * - scan_en, scan_mode
     - held at 1 (at 0 in functional operation)
   * - test clock
     - 40.0 ns period, setup uncertainty 1.2 ns, hold uncertainty 0.05 ns
   * - scan_in[7:0], scan_out[7:0]
     - 16 ns on each side of the mean clock arrival, 40% of the period, left
       to the tester and the chip's scan routing
   * - rst_core_n, rst_smp_n, rst_apb_n
     - held high, driven from the test clock with the 16 ns budget
   * - functional ports
     - their functional budgets, against the test clock

The chip must deliver the test clock to the three clock pins at the same time,
within the skew that its own shift timing allows. Shift-mode hold inside the
block passes in run 75's sign-off, with +0.344 ns at ss, +0.154 ns at tt and
+0.063 ns at ff.

6 Power
===============================================================================

The block has one supply net, VDD, and one ground net, VSS, which join the
cells' VPWR and VGND and the memories' vccd1 and vssd1. The following table
gives the grid of run 75 (flow/pdn.tcl at commit 3560359, unchanged since
run 54).

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Layer
     - Direction
     - Straps
   * - met1
     - horizontal
     - rails along the cell rows, 0.48 um
   * - met4
     - vertical
     - 1.60 um at a pitch of 27.14 um
   * - met5
     - horizontal
     - 3.20 um at a pitch of 27.20 um for each net, VDD and VSS alternating
       every 13.6 um, from the west edge to the east edge and across every
       macro

The grid is fed at both ends of every met5 strap. The supply pins of the LEF
abstract are these feed points, met5 rectangles of 1.60 x 3.20 um at the west
and east edges: 93 straps of VDD (186 pins, the topmost centred at
y = 2,548.64 um) and 94 straps of VSS (188 pins, the topmost at
y = 2,562.24 um). The chip grid must join every one of them. Run 75's final
DEF holds exactly these supply pins, 186 for VDD and 188 for VSS, at the
places of run 73's. Run 75's LEF abstract holds 187 met5 pin shapes on each
of the west and east edges, 186 of VDD and 188 of VSS, and the LEF check
finds them in agreement with the DEF.

Static IR drop inside the block must stay within 3% per rail (48 mV at 1.60 V),
counting 5 mW per SRAM. The whole sign-off run on run 75 measured 4.16 mV
(0.26%) on VDD and 4.24 mV (0.26%) on VSS at ss and 197 mW, from the feed
points as ideal sources, both worst near (1,030, 1,505) um. Run 73 measured
5.18 and 5.26 mV at 206.7 mW. Drops in series add, so the block takes 3% of
each rail from the chip's limit, and the chip's grid may drop no more than its
limit less 3% up to the feed points. The worst met4-to-met5 connection of run
75, at bank_h1's west supply pin on VDD, carried 2.833 mA (run 73: 2.923 mA at
the same pin). The grid and the macros stand where they stood in run 73, so
this connection has its two via4 cuts, about 1.42 mA a cut against the
technology LEF's 2.49 mA (specification, section 15.3). The memories' power
rests only on their Liberty data and the 5 mW figure, and the activity comes
from a simulation without cell delays, which leaves out glitch power, so the
power and the IR drop are estimates.

7 Keep-outs and routing above the block
===============================================================================

Inside the block, signals route on met1 to met4, clocks on met3 and met4, and
power on met4 and met5. The LEF abstract states what the chip may use, as the
following table gives.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Chip use over the outline
   * - li1, met1 to met4
     - none. The whole outline is an obstruction, opened only at each signal
       pin by the layer's spacing (0.14 um on met2, 0.30 um on met3), so the
       chip's wire can land on the pin from outside.
   * - met5
     - the 10.4 um gaps between the block's straps, along the straps
       (east-west). The straps are obstructions, and their end rectangles
       are the supply pins.

The chip places no cell or via inside the outline and routes over it on met5
alone. Chip wires in the met5 gaps run over the block's met4 signal and clock
routes, and their coupling to them was not analysed (section 9).

8 Hand-off views
===============================================================================

``make views`` builds the views below into ``build/views/`` (``VIEWS_DIR``)
from the final database ``$(FINAL_DIR)/xpic.odb``, and the target in the
table builds one kind alone. None of them is committed. ``make views_check``
checks them and ``make views_check_fails`` shows that each check fails on a
bad copy that it builds itself. The views of release 1.3 are those that
``make signoff`` built from run 73's database with the view scripts of commit
967774e, which are those of run 71, and on them the LEF, SDC and Liberty
checks passed and each failing case failed. The views were last timed on
run 54's database (commit 1679019), where they took about 130 s and the
checks with their failing cases about 80 s, with four threads a session and
another layout run on the machine. Run 75's ``make signoff`` built and
checked its views after the sign-off run, and they were not timed alone. The
checks and the flat timing below are run 75's.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - View
     - File
     - Target
     - Content
   * - GDS
     - ``xpic.gds``
     - ``views_gds``
     - the merged layout of ``make gds``, pin shapes also on the drawing
       datatype
   * - LEF abstract
     - ``xpic.lef``
     - ``views_lef``
     - outline, pins on their layers and edges with antenna gate and
       diffusion areas (zero where a pin has none), obstructions of section 7,
       supply pins at the feed points
   * - netlist
     - ``xpic.v``
     - ``views_netlist``
     - the final netlist
   * - LVS netlist
     - ``xpic_lvs.v``
     - ``views_netlist``
     - the final netlist with VDD and VSS ports and supply connections, fill
       cells left out, taps and antenna diodes kept
   * - SPEF
     - ``spef/xpic_ss.spef``, ``_tt``, ``_ff``
     - ``views_spef``
     - the routed wires extracted with sign-off's rules (maximum RC at ss,
       nominal at tt, minimum at ff) and the kit's via resistances
   * - SDC
     - ``sdc/xpic_func_ss.sdc`` and so on, one for each mode and corner
     - ``views_sdc``
     - the project's constraints with every value resolved, port delays with
       their numbers and reference pins, names relative to the block
   * - Liberty
     - ``lib/xpic_func_ss.lib`` and so on, one for each mode and corner
     - ``views_lib``
     - cell ``xpic`` with the clock-tree arcs of each clock, setup and hold at
       every input and clock-to-output at every output that the mode times

At the chip, the netlist, the SPEF and the SDC of a corner are read for the
block's instance (``read_spef -path``), or the Liberty model of the mode and
corner stands in for the block.

Each SDC and each timing model is written in a session with one corner
loaded. A session with several corners gives the fast model the slow
clock-to-output, and would give all corners one reference pin. The models are
written from the project's SDC without its set_driving_cell, so that the clock
pins' driver is not counted into every arc. Their setup and hold arcs hold the
block's on-chip variation. Their clock-to-output and clock-tree arcs do not,
so the chip's own cell derate must apply to the instance, and the check below
times the models with sign-off's 5%.

The following table gives the checks and their results on run 75.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - What it compares
     - Result on run 75
   * - LEF
     - the abstract read back by the layout tool against the final DEF:
       pins, directions, shapes, layers, edges, antenna areas, obstructions
       and outline
     - pass, 391 pins. The bad copy (outline, a dropped pin, a pin on the
       wrong layer, a pin without gate area, met2 closed over the pins) fails
       on all five
   * - SDC
     - worst slack and total negative slack of the hand-off SDC against the
       project's SDC, on the hand-off netlist and SPEF
     - pass, equal to 0.1 ps in both modes at ss, tt and ff. The bad copy
       without derates fails on functional setup and hold at ss
   * - Liberty
     - port slacks of each model in a wrapper against flat timing at the same
       corner, both without the clock pins' driver and without reconvergence
       credit
     - pass. Functional mode +0.013 to -0.015 ns, shift mode +0.003 to
       -0.222 ns, against a margin of +0.025 ns and -0.05 ns (func) or
       -0.25 ns (shift). An ff model holding the ss delays fails at 674
       port slacks

The flat timing of run 75 on the views, with the project's SDC, gives the
following worst slacks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Side
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - func
     - setup
     - -0.144
     - 2.238
     - 3.072
   * - func
     - hold
     - 0.506
     - 0.218
     - 0.103
   * - shift
     - setup
     - 14.867
     - 16.600
     - 17.366
   * - shift
     - hold
     - 0.315
     - 0.131
     - 0.047

The functional setup at ss fails, with -0.540 ns of total negative slack,
and reads 0.132 ns less on the views' SPEF than on sign-off's own
(section 9). Every other slack is positive.

9 Known misses and weaknesses
===============================================================================

Run 79 (commit a28f571, N = 4) ended SIGNOFF FAIL with 27 checks passed:
52 pins over the 0.5 ns slew limit at ss and 2 at tt in both modes
(electrical), listed in signoff/pending; setup (+0.178 ns at ss), hold
(+0.092 ns at ff) and the clock pins (137.96 ps at tt) pass, and sign-off
failed the slack and clocks items only on rows of the run's pending file
under which nothing failed any more (removed at commit 3af76d7). Its acceptance
report failed on insertion (3.662 to 4.307 ns at ss, 7,552 sinks over
4.0 ns), skew (0.646 ns at ss, 0.280 ns at ff) and utilization (55.5%), and
passed the enable slack, the direct enables and the gated share. Its scan,
four-state and views' checks passed, and each failing case failed
(runs/r79_make_signoff.rst). The table below gives run 75's
items and the weaknesses found while its views were made and checked; they
describe the layout before the faster solve and filter.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State and figure
   * - setup at ss (sign-off, failed)
     - run 75: -0.012 ns at one of 50,764 ends, from u_solve.u_seq.paired_q
       to u_solve.u_seq.g_lane[1].u_lane.a_plus_q[13], with about 0.5 ns of
       wire from the sequencer's operand selection to lane 1. Setup is met
       at tt and ff and in the shift mode
   * - slew at ss (sign-off, failed)
     - run 75: 13 pins over 0.5 ns in both modes, worst 0.612 ns at
       u_apb.u_regs.cfg_frame_len[9]. Trial t7_60 of run 74, whose layout
       run 75 repeats, traced them to the loads of a reset-tree repeater
       midway on a 2,500 um net, a scan output gate over 446 um, an o21ai_1
       into an APB register and an a221oi_4 over 88 um
       (runs/r74_lane_count.rst). None is over the limit at tt or ff
   * - clk_core insertion window (acceptance)
     - run 75: 3.464 to 4.175 ns at ss on sign-off's extraction, mean 3.835
       ns, with 1,601 of 18,170 sinks over 4.0 ns and 35 under 3.5 ns
       (run 73: 3.539 to 4.112 ns, 1,702 over and none under). A chip that
       times the block's ports from its clock pin should take the insertion
       delay of section 3.2 rather than 3.5 to 4.0 ns
   * - clk_core skew (acceptance)
     - run 75: 0.711 ns at ss and 0.293 ns at ff against 0.6 ns; the solve
       region alone spans 0.690 ns at ss (run 73: 0.573 and 0.263 ns, within
       the limit)
   * - utilization (acceptance)
     - run 75: 56.1% at the start of placement against 55%, taps included
       (55.3% without them); the floorplan estimated 55.3%. Run 73 had
       54.4%. The outline is kept
   * - views' SPEF at ss (setup negative)
     - run 75: the flow's extractor, with sign-off's rules, reads the
       functional setup at ss 0.132 ns worse than the sign-off run's own SPEF
       (-0.144 against -0.012 ns), with -0.540 ns of total negative slack.
       A separate timing session on the views with the constraints of
       commit 3560359 lists eight failing ends, worst
       u_aligner.out_over_q from u_aligner.free_index_q[15] (-0.144 ns);
       sign-off's worst end, a_plus_q[13] of solve lane 1, reads -0.10 ns on
       the views. The functional model at ss gives clk_core a minimum period
       of 9.555 ns, 0.144 ns above its period of 9.4118 ns. The other
       functional figures read up to 0.033 ns more on the views (hold 0.506
       against 0.473 ns at ss). Shift mode reads up to 0.029 ns less (hold
       0.315 against 0.344 ns at ss, 0.047 against 0.063 ns at ff). Run
       73's views met this setup with +0.102 ns
   * - timing models, reconvergence
     - run 73: the models cannot credit clock reconvergence between the block's
       registers and the port reference. Against the hand-off timing the APB
       outputs read 0.18 to 0.28 ns pessimistic at ss, in setup most at
       apb_rdata[15]
   * - timing models, shift mode
     - run 75: every arc relates to clk_core. The models hold only where the
       three clock pins see the test clock at the same time, and read the pclk
       and clk_smp paths up to 0.222 ns pessimistic at ss, in setup at
       scan_out[7] and in hold 0.215 ns at smp_h_data[10] (cause not found)
   * - timing models, resets
     - run 75: in the functional mode the reset ports are bounded by a path
       delay, which the models do not carry. Their reset arcs read up to 3.72
       ns more slack than flat timing (rst_core_n at ss) and must not be used
   * - timing models, exceptions
     - run 73: the functional models leave out the crossing exceptions, which
       end on clocks. The Liberty check finds no port whose slack they change
   * - timing models, port wires
     - a model can show a port wire only as a load at the pin. On run 62's
       database (commit f6762d0, not a release), with input port wires of
       583 to 680 um, the Liberty check failed at five port arcs by up to
       0.045 ns. On run 75 every port arc is within the check's margin
   * - LVS netlist
     - not yet run through an LVS at the chip (not measured)
   * - coupling over the block
     - chip wires in the met5 gaps were not analysed against the block's met4
       routes (not measured)
