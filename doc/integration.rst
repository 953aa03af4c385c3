.. -----------------------------------------------------------------------------
.. integration.rst : datasheet of XPIC for chip integration
.. -----------------------------------------------------------------------------

===============================================================================
XPIC integration datasheet
===============================================================================

1 Block
===============================================================================

XPIC is one flat hard block in the sky130 high-density library
(sky130_fd_sc_hd) with twelve ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros
inside. The chip carries one instance. The outline is a 2,585.2 um square
(6.683 mm2), frozen with the RTL. Its ports, registers and reset behaviour are
given in the interface specification, and its function, floorplan and
clocking in the specification.

The block is signed off by run 71 (commit e5b41bc, release 1.2), a ``make
signoff`` from a clean checkout that ended SIGNOFF PASS, and the hand-off
views of release 1.2 come from its database (section 8). The other figures
below come from run 56 (commit 950e09c), a ``make signoff`` from a clean
checkout, unless a row names another source; they were not measured again
on run 71. That run built the final database, made the whole sign-off run on it,
and built and checked its hand-off views by ``make views views_check
views_check_fails`` with the view scripts of the same commit. Later layouts
change the figures, and the views are rebuilt from whatever database
``FINAL_DIR`` holds. Section 9 lists every known miss.

2 Pins
===============================================================================

Each pin sits on the edge that faces its partner in the chip. Signal pins on
the north and south edges are met2 rectangles of 0.14 x 0.485 um, and those on
the west and east edges met3 rectangles of 0.80 x 0.30 um, each flush with the
outline. The supply pins are met5 rectangles at the ends of the met5 straps
(section 6). The following table gives the positions of run 56, in um along
the edge from the die's south-west corner (upwards on the west and east edges,
eastwards on the north and south edges).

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
     - 1,288.3
     - channelizer output clock
   * - west
     - desc_h_*, desc_v_*
     - 132
     - 1,021.7 to 1,591.5
     - channelizer, burst descriptors
   * - west
     - rst_smp_n
     - 1
     - 1,368.5
     - reset control
   * - west
     - smp_frame, smp_v_valid, smp_v_data
     - 26
     - 1,372.6 to 1,625.5
     - channelizer, V stream
   * - east
     - sym_h_*, sym_v_*, sym_ready
     - 101
     - 986.3 to 1,152.3
     - burst tracking
   * - north
     - rst_core_n, clk_core
     - 2
     - 965.3 and 966.2
     - reset control, chip clock generator
   * - north
     - apb_*, pclk, rst_apb_n
     - 83
     - 1,649.8 to 2,564.3
     - APB bridge, reset control
   * - south
     - scan_mode, scan_out[7:0]
     - 9
     - 1,649.8 to 1,659.9
     - chip scan controller
   * - south
     - scan_en, scan_in[7:0]
     - 9
     - 1,694.0 to 1,749.2
     - chip scan controller

On the west edge the descriptor pins lie in two spans, 1,021.7 to 1,140.0 um
and 1,315.5 to 1,591.5 um, and clk_smp, rst_smp_n and smp_frame (1,372.6 um)
sit between them. smp_v_valid and smp_v_data lie from 1,592.9 to 1,625.5 um.
On the north edge most APB pins lie from 1,649.8 to 1,816.3 um. pclk sits
apart at 1,860.5 um, five apb_rdata pins at 2,436.4 to 2,468.6 um, and
apb_enable, apb_addr[1] and apb_addr[0] at 2,559.7 to 2,564.3 um. On the south
edge scan_en sits at 1,694.0 um and scan_in[7:0] at 1,740.9 to 1,749.2 um. The
LEF abstract gives every pin by name, and ``make views_check`` compares each
one with the final DEF.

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
clk_core's sinks on the sign-off run's own parasitics. The sign-off run gives
the mean clock arrival at the registers, from which its port budgets count.
Both count the constraints' driving cell (``sky130_fd_sc_hd__buf_4``) ahead of
the pin. The timing models of section 8 carry the delay of each clock from its
pin as clock-tree arcs, on the views' SPEF and without on-chip variation or a
driver. The table gives their arcs for an ideal edge at the pin (the first
slew index), and their mean is the clock arrival at the register that the port
budgets take as their reference. The following table gives the three for
run 56.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Clock
     - Source
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - clk_core
     - acceptance report, sign-off SPEF
     - not measured
     - not measured
     - not measured
   * - clk_core
     - sign-off run, sign-off SPEF
     - mean 3.911
     - mean 2.195
     - mean 1.478
   * - clk_core
     - timing models, views' SPEF
     - 3.174 to 3.917, mean 3.583
     - 1.820 to 2.191, mean 2.000
     - 1.228 to 1.463, mean 1.349
   * - clk_smp
     - sign-off run, sign-off SPEF
     - mean 3.897
     - mean 2.127
     - mean 1.410
   * - clk_smp
     - timing models, views' SPEF
     - 3.527 to 3.669, mean 3.630
     - 1.926 to 2.007, mean 1.976
     - 1.269 to 1.338, mean 1.315
   * - pclk
     - sign-off run, sign-off SPEF
     - mean 3.829
     - mean 2.112
     - mean 1.397
   * - pclk
     - timing models, views' SPEF
     - 3.424 to 3.572, mean 3.528
     - 1.870 to 1.956, mean 1.930
     - 1.238 to 1.298, mean 1.279

The acceptance report of run 56 did not measure clk_core's insertion and
skew, so the specification's window of 3.5 to 4.0 ns and skew limit of 0.6 ns
are not judged for this run (section 9). The models' clk_core arcs span
0.743 ns at ss and 0.235 ns at ff. clk_smp and pclk pass a chain of delay
buffers behind their pins, so that in shift mode the one test clock reaches
every register of the three trees at about clk_core's arrival.

3.3 Balancing clk_core
-------------------------------------------------------------------------------

The channelizer and tracking neighbours have clock trees near 4 ns at ss, and
the descriptor and symbol budgets assume that their registers and the block's
registers are clocked together. The block's registers see clk_core at its
mean insertion delay after the pin, so the chip's tree must bring clk_core to
the block's pin earlier than to the neighbours' pins by the block's mean less
the neighbours' insertion, or later where that difference is negative. With a
neighbour at 4.0 ns the block's pin is clocked 0.09 ns later at ss on the
sign-off figure, which counts the constraints' driver, or 0.42 ns later on the
models' figure, which starts at the pin. The same holds for clk_smp against
the channelizer and for pclk against the APB bridge.

The tree cells are 2.6 to 2.8 times faster at ff, and the neighbours' ff
insertion is not known to this block. The chip must therefore check the
offset at ff in its own timing. At an input, the hold slack of section 3.4
bounds how much later than its sender the block may be clocked, and the setup
slack how much earlier. At an output the two change places.

3.4 Port budgets and slacks
-------------------------------------------------------------------------------

The budgets of the interface specification, section 1, count from the mean
clock arrival at the block's registers. In the hand-off SDC they stand as
port delays against a reference pin, a register clock pin of the block whose
arrival is nearest that mean at each corner. The following table gives the
worst slack at each interface of run 56 with those budgets, from the hand-off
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
     - 1.780
     - 0.123
     - 0.546
   * - desc_* inputs, clk_core
     - 3.8
     - 0.106
     - 0.134
     - 0.568
   * - desc_*_ready outputs
     - 3.8
     - 0.541
     - 0.681
     - 2.216
   * - sym_ready input
     - 4.7
     - 0.062
     - 0.335
     - 1.100
   * - sym_* outputs
     - 4.7
     - 0.065
     - 0.465
     - 1.486
   * - apb_* inputs, pclk
     - 7.0
     - 4.873
     - 0.113
     - 0.629
   * - apb_* outputs
     - 7.0
     - 9.611
     - 0.402
     - 1.319

The reset ports carry no budget in the functional mode. Their paths to the
reset synchronizers are bounded to 9.4 ns, with 6.588 ns of slack at ss.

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

Every flop of the block is a scan flop, stitched into eight chains of equal
length. Chain i runs from scan_in[i] to scan_out[i], and a chain that changes
clock domain passes a lockup latch (``sky130_fd_sc_hd__dlxtn``), so the chip
can shift all eight from its one test clock. Every clock gate has its test
enable on scan_en. The following table gives the chains of run 56, as the
chain tracer of the scan shift simulation read them from the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Chain
     - Flops
     - Lockup latches
     - Domains
   * - 0
     - 2,331
     - 1, after flop 990
     - clk_smp (sample FIFOs), then clk_core
   * - 1 to 6
     - 2,331 each
     - none
     - clk_core
   * - 7
     - 2,331
     - 1, after flop 2,245
     - clk_core, then pclk (APB)

The 18,648 scan flops are all on chains. The scan shift simulation flushes a
pattern through all eight chains of run 56 in four states from an unknown
start and in two states from a random start, and passes.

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
block passes in run 56, with +0.211 ns at ss, +0.163 ns at tt and +0.081 ns
at ff.

6 Power
===============================================================================

The block has one supply net, VDD, and one ground net, VSS, which join the
cells' VPWR and VGND and the memories' vccd1 and vssd1. The following table
gives the grid of run 56 (flow/pdn.tcl at commit 950e09c, unchanged since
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
y = 2,562.24 um). The chip grid must join every one of them. The LEF abstract
holds exactly these rectangles, 186 for VDD and 188 for VSS (run 62's LEF was
counted rectangle by rectangle; an earlier count of 187 and 189 had also
counted the word RECT inside the pins' DIRECTION lines).

Static IR drop inside the block must stay within 3% per rail (48 mV at
1.60 V), counting 5 mW per SRAM. The whole sign-off run on run 56 measured
5.37 mV (0.34%) on VDD and 5.50 mV (0.34%) on VSS at ss and 206.1 mW, from
the feed points as ideal sources. Drops in series add, so the block takes 3%
of each rail from the chip's limit, and the chip's grid may drop no more than
its limit less 3% up to the feed points. The worst met4-to-met5 connection of
run 56, at bank_h1's west supply pin on VDD, carried 2.939 mA through its two
via4 cuts, about 1.47 mA a cut against the technology LEF's 2.49 mA
(specification, section 15.3).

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
bad copy that it builds itself. On run 54's database the views took about
130 s and the checks with their failing cases about 80 s, with four threads a
session and another layout run on the machine; they were not timed alone on
a later database. On run 62's database (commit f6762d0, not a release) the
LEF and SDC checks passed and the Liberty check failed at five port arcs:
the timing model gives up to 0.045 ns more hold slack than flat timing,
where 0.025 ns is allowed, and at apb_wdata[4] at ss 0.050 ns less setup
slack, where 0.05 ns is allowed, so the failing cases were not run. These
inputs drove port wires of 583 to 680 um, which a model can only show as a
load at the pin. On the databases of runs 66 and 67 (commits 449bbc1 and
1a7bb7f, not releases), with the port wires short again, the LEF, SDC and
Liberty checks passed, the models within +0.025 and -0.05 ns of flat
timing in the functional mode, and each failing case failed as it must
(runs/r67_make_signoff.rst). On run 69's database (commit f598787, not a
release) the same checks passed and each failing case failed
(runs/r69_make_signoff.rst). On run 71's database (commit e5b41bc,
release 1.2) the LEF, SDC and Liberty checks passed and each failing case
failed (runs/r71_make_signoff.rst); the views of release 1.2 are those that
``make signoff`` built from it.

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

The following table gives the checks and their results on run 56.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - What it compares
     - Result on run 56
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
       without derates fails
   * - Liberty
     - port slacks of each model in a wrapper against flat timing at the same
       corner, both without the clock pins' driver and without reconvergence
       credit
     - pass. Functional mode +0.009 to -0.011 ns, shift mode +0.002 to
       -0.221 ns, against a margin of +0.025 ns and -0.05 ns (func) or
       -0.25 ns (shift). An ff model holding the ss delays fails at 676
       port slacks

The flat timing of run 56 on the views, with the project's SDC, gives the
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
     - -0.219
     - 2.088
     - 2.913
   * - func
     - hold
     - 0.469
     - 0.188
     - 0.085
   * - shift
     - setup
     - 12.310
     - 15.051
     - 16.147
   * - shift
     - hold
     - 0.218
     - 0.171
     - 0.085

9 Known misses and weaknesses
===============================================================================

Run 71 (commit e5b41bc, release 1.2) ended SIGNOFF PASS with 30 checks
passed. Its acceptance report misses the clk_core insertion window (3.605 to
4.355 ns at ss), the skew (0.750 ns at ss, 0.338 ns at ff) and the
utilization (54.4%), which signoff/pending lists; a chip that times the
block's ports from its clock pin should take the insertion delay of the
views rather than 3.5 to 4.0 ns. The table below is kept for release 1.0:
the whole sign-off run on run 56 ended SIGNOFF FAIL with 26 checks passed, the antenna and slack checks failed and the clocks
and electrical checks open on rows of signoff/pending, and its acceptance
report ended ACCEPTANCE FAIL. The following table gives every failed or open
item of the two, and the weaknesses found while the views were made.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State and figure (run 56)
   * - antenna (sign-off antenna, failed)
     - 1 net, net210676 on met4 at bank_v2.u_macro/din0[11], with a
       side-area ratio of 552.93 against 400
   * - functional setup at ss (sign-off slack, failed)
     - -0.181 ns at 17 of 48,816 endpoints, 0.940 ns in all, worst from
       u_apb.u_bus.request_word[3] to u_apb.u_regs.response_data[4].
       Setup passes at tt (+2.065 ns) and ff (+2.897 ns) and in shift mode
   * - slew at ss (sign-off electrical, open)
     - 51 pins over the 0.5 ns limit at ss in both modes, worst 0.707 ns at
       _131785_/Y and the D pin of u_aligner.pair_q[68] that it drives. No
       pin is over the limit at tt or ff
   * - clock-pin slew at tt (sign-off clocks, open)
     - 8 of 18,650 clock pins over 150 ps at tt in both modes, worst
       173.74 ps at u_apb.u_regs.response_data[5]
   * - clk_core insertion window (acceptance, failed)
     - not measured. The report stops at one delay cell of the clk_core
       tree, clk_pad181943, which drives a clk_core net without loads, so
       that the sign-off SPEF holds no wires for it. The models' arcs give
       3.174 to 3.917 ns at ss from the pin, without the driver
       (section 3.2)
   * - clk_core skew (acceptance, failed)
     - not measured, for the same reason. The models' arcs span 0.743 ns at
       ss and 0.235 ns at ff, against 0.6 ns
   * - enable slack (acceptance, failed)
     - setup 4.549 ns and hold 1.233 ns at worst, judged failed for the
       same reason
   * - gated share (acceptance, failed)
     - 99.0% of clk_core flops against at least 85%, judged failed for the
       same reason
   * - utilization (acceptance, failed)
     - 53.8% at the start of placement against 55%. The outline is kept
   * - acceptance failing case
     - ``make acceptance_fails`` failed, because its bad copy failed on
       enable and gated besides insertion, skew and utilization
   * - views' SPEF at ss
     - the flow's extractor, with sign-off's rules, reads the functional
       setup at ss 0.038 ns worse than the sign-off run's own SPEF (-0.219
       against -0.181 ns). At tt and ff the two agree within 0.023 ns
   * - timing models, reconvergence
     - the models cannot credit clock reconvergence between the block's
       registers and the port reference. Against the hand-off timing the
       APB outputs read about 0.32 ns pessimistic at ss (apb_rdata)
   * - timing models, shift mode
     - every arc relates to clk_core. The models hold only where the three
       clock pins see the test clock at the same time, and read the pclk and
       clk_smp paths up to 0.22 ns pessimistic at ss (cause not found)
   * - timing models, resets
     - in the functional mode the reset ports are bounded by a path delay,
       which the models do not carry. Their reset arcs read up to 3.45 ns
       more slack than flat timing and must not be used
   * - timing models, exceptions
     - the functional models leave out the crossing exceptions, which end on
       clocks. The Liberty check finds no port whose slack they change
   * - LVS netlist
     - not yet run through an LVS at the chip (not measured)
   * - coupling over the block
     - chip wires in the met5 gaps were not analysed against the block's met4
       routes (not measured)
