.. -----------------------------------------------------------------------------
.. r76_doc_history.rst : earlier figures taken out of the documents
.. -----------------------------------------------------------------------------

Record 76: earlier figures taken out of the documents
=====================================================

The specification, the interface specification, the design review and the
integration datasheet state the current design only. This record keeps the
earlier figures and the steps that led to it where no other record in runs/
holds them. Each heading names the section of the document that the figures
explain. No run was made for this record.

1. Lane count (specification, section 1.1)
------------------------------------------

The solve arithmetic widened for 60 dB of SNR (specification, section 7.5)
took the block at N = 6 from 92,627 synthesized cells (commit 766b46a) to
121,030 (commit 44575ec), and to 114,917 with the solve lanes' products from
three real multipliers (commit 17edc6d). A placement of that netlist at the
frozen outline reached 78.5% utilization and moved cells up to 2.5 mm in the
clock stage (run 74). The table below gives the cells of each lane count as
they stood when N = 4 was chosen, with the odd-offset solve of the cycle model
(model/solve_cycles.py) at that time. N = 8 was last synthesized before the
wider solve arithmetic, and N = 12 was not synthesized.

.. list-table::
   :header-rows: 1
   :widths: 10 24 18 22 26

   * - N
     - Cells (commit)
     - Against 88,000
     - Odd-offset solve (cycles)
     - Solve budget (cycles)
   * - 4
     - 95,848 (57efbaf)
     - 9% over
     - 3,031
     - 4,781, met
   * - 6
     - 114,917 (17edc6d)
     - 31% over
     - 2,711
     - 3,187, met
   * - 8
     - 103,822 (9326a0b, before the wider solve)
     - 18% over
     - 2,583
     - 2,390, missed by 193
   * - 12
     - not run
     -
     - 2,647
     - 1,593, missed by 1,054

2. Solve word formats (specification, section 7.5)
---------------------------------------------------

The precision study run on the model of commit 8f83f31, with the formats
before the solve's repair (factor Q1.14, window Q2.17), lost up to 0.435 dB
at 30 dB of SNR and up to 66.6 dB from 35 dB on. The current formats lose at
most 0.355 dB over the same study (commit 1ccec40).

3. APB request decode (specification, section 14)
-------------------------------------------------

Run 56 (commit 950e09c) decoded the APB request fields straight from the pclk
registers, and that path ended 0.181 ns short at ss. The fields have since
been taken into clk_core registers first and decoded from there.

4. Placed timing (specification, section 14)
--------------------------------------------

Run 18 (commit aeb3e0f) gave a clk_core worst setup slack of +0.166 ns at the
2,530 um outline, before run 31's +0.197 ns. The trial synthesis (run 1)
estimated the aligner's path from its stall register to desc_h_ready 0.35 to
0.42 ns short, and placement met it.

5. Outline, utilization and overflow (specification, section 15.1)
------------------------------------------------------------------

Up to commit 1ce5514 the strips between the outer memory rows and the core's
west and east edges were placeable. Turning them into channels took about
0.26 mm2 out of the placeable area without adding cells, so run 31's cells
counted over the placeable area of runs 13 to 20 would be 48.4% against the
54.2% of the current counting, and part of the routability gained since run
20 is area. The placer had left those strips nearly empty (cells on 1% of
their area in run 20).

Before commit 1ce5514 global routing judged congestion with a flat capacity
adjustment of 0.2, which hides most of the overflow: 139 on run 31's
placement against 4,605 at the routing stage's layer adjustments, and 17,400
for run 20. Runs 13 to 15 (commit d1a55c4) brought the overflow at the flat
adjustment to 653 with a 2,645 um square at 43.4% utilization. The detailed
router routed run 32d from 10,107 tracks of overflow with no violation.

On the netlist of commit 020ecd9 (89,907 cells, N = 6) the start of
placement held 54.0% of the placeable area in cells and taps (run 42, commit
8b084b4, acceptance report), one point under the 55% of the plan, which the
acceptance report, rounding to the whole percent, judged as failing. The
layout at N = 4 is judged in section 18 of the specification.

6. Arrangement (specification, section 15.2)
--------------------------------------------

The row channels went from 80 to 60 um, the edge gaps from 50
to 40 um and the column channels from 60 to 100 um after the congestion map of
run 5 showed the column channels crowded and the row channels nearly empty
(run 6), as runs/r06_channels_repair.rst records with the eastern column's
arrangement. The floorplan check found the farthest read data register 20.8 um
from its pin in run 16 (commit 57c0f61).

7. Power grid with one via4 cut (specification, section 15.3)
-------------------------------------------------------------

Before commit a11ac54 the met5 straps were 1.60 um wide, which leaves room for
one via4 cut at every met4-to-met5 connection. The whole sign-off run on run
42 (commit 8b084b4) with that grid gave a worst drop of 7.35 mV on VDD and
7.51 mV on VSS (0.46% and 0.47%) at ss and 188.5 mW. An analysis of the grid
of commit a11ac54 with two-cut vias gave one current line for each via. The
following table gives the worst currents of run 42 over VDD and VSS against
the technology LEF's limits.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Connection or strap
     - Current
     - Cuts or width
     - Per cut or um
     - Share of limit
   * - via4, met4 to met5, at bank_h1's west supply pin (189.05, 753.44 um),
       VDD
     - 2.424 mA
     - 1 cut
     - 2.424 mA
     - 97.3%
   * - via, via2 and via3, from a met1 rail to a met4 strap
     - 0.071 mA
     - 5, 4 and 4 cuts
     - 0.014 and 0.018 mA
     - 4.9% (via)
   * - met5 strap, VDD
     - 2.508 mA
     - 1.60 um
     - 1.57 mA
     - 15.4%
   * - met4 strap, VSS
     - 0.691 mA
     - 1.60 um
     - 0.43 mA
     - 6.4%
   * - met4 supply pin of bank_v1 (the macro's own metal), VDD
     - 3.805 mA
     - 1.74 um
     - 2.19 mA
     - 32.2%
   * - met1 rail, VDD
     - 0.074 mA
     - 0.48 um
     - 0.154 mA
     - 5.5%

The grid's current-density margin in run 42 was thus 2.7% on via4 (2.424 mA
against 2.49 mA per cut) and 84.6% on its straps (met5, 1.57 mA against
10.17 mA per um). Since the limit is stated at 90 C and the slow corner is
100 C, the met5 straps were widened to 3.20 um (commit a11ac54). In run 42
the vias at the 133 connections that keep one cut carried at most 0.17 mA.

8. Review of the matched clock tree (design review, section 3)
--------------------------------------------------------------

The cases that held were the enable slack at a regional gate (5.9 ns at ss),
the two-edge wake rule, shift through every gate, the polarity of the new
tree (ten inversions from the north pin), the channel tracks for the long
levels (about 108 met4 tracks in a 100 um channel against 61 long-level nets
of five trees), the default routing rule, the read half cycle (3.24 ns left
before on-chip variation) and the ff skew.

9. Review of the amended budget (design review, section 4)
----------------------------------------------------------

The cases that held were the shift mode (all 131 sdlclkp_4 take their test
enable from scan_en, every flop of the three clocks reaches its port through
buffers, inverters and gates with an even number of inversions, and the new
clkbuf_16 and delay cells do not invert), run 71's latest-sink table and its
gate-load figures against the traces and the Liberty, the fanout caps and the
tap cap of 12, the ff skew, the enable slack and the gated share, and every
row of the table of causes as coded.

10. Review of the pairing order and the solve's precision (design review, section 5)
------------------------------------------------------------------------------------

The pairing rule of commit 9dcc93c (specification, sections 9 and 13,
interface specification, section 4.5) and the solve arithmetic of commit
1ccec40 (specification, sections 7.5, 10 and 12.2) were reviewed on the merged
tree of commit 44575ec, apart from their design, with the statement of work,
the plan and both specifications. Burst plans were worked through the decision
rule and the ring budget by hand and in the aligner model, and run at the
rated input in the top-level testbench on the RTL of commit 44575ec and, for
comparison, of commit 37fdccc, which has the new pairing rule and the previous
solve. Their case files were built with the case generator's classes and are
not kept. The solve was checked with its unit bench at two, three, four and
six lanes, the cycle model, the precision study at other seeds, channels and
levels, the reciprocal square root's RTL against the model, and every memory
for a read and a write of one address in one cycle. The whole block was
synthesized with the project's script at commits 766b46a and 44575ec, and at
44575ec with N = 4. No placement, layout or sign-off run was made of the
merged RTL, and N = 8 was not simulated.

The cases that held were the order of the pair queue (pairs, alone bursts, a
candidate refused by the rival check, ties), the budget of plans at the rated
burst rate at N = 4 and 6 (own terms of 1,769 samples at N = 6 with the
odd-offset solve of 2,717 cycles, and the pair offset by 1,023 samples sent
whole with sym_ready low for 690 and for 1,200 cycles, cut at 1,250), a late
descriptor taken 1,780 samples after its start at N = 6, the spacing of short
bursts at the new solve time (fourteen odd-offset pairs of 64 symbols 614
samples apart), the aligner unit bench (43 runs), the twelve runs of the
top-level bench (pair_cycles 4,236.6), the solve unit bench (1,526 checks at
each lane count, odd offsets in 3,037, 2,717, 2,589 and 2,653 cycles, 6 more
than the cycle model), the reciprocal square root (equal to the model on
200,000 pivots that include every normalization boundary, relative error at
most 2^-22.9), NOISE at 0 and at its maximum, a pivot at the floor and
channels with zero paths (unit bench items, bit exact), the right-hand side
and the floor within their formats (below 2^26.5 and 2^27 by bound), the
precision study (0.355 dB reproduced, at most 0.380 dB at seeds 2 to 5, 0.253
dB with the cross paths at 0 dB, 0.197 dB with one-tap paths, 0.338 dB at -3
dBFS), the largest NOISE (262,144 LSB squared, as before), the Cholesky map
(384 of 512 words), no read and write of one address in one cycle on any
memory in the solve unit bench and four top-level runs, and synthesis's timing
estimate (met by 0.03 ns).

11. Lane count finding CR-17 (design review, section 5)
-------------------------------------------------------

The finding's fix and coverage as they stood at run 75: N = 4, by the rule of
the specification, section 1.1: synthesis gives 95,848 cells at commit 57efbaf
(9% over 88,000) against 114,917 at N = 6 (commit 17edc6d), whose placement at
the frozen outline reached 78.5% utilization. Its odd-offset solve of 3,037
cycles meets the budget of 4,781. Sections 1.1 and 3 of the specification give
N = 4, and the outline stays 2,585.2 um square. The N = 4 netlist places at
the frozen outline with a placement density of 0.60 (commit 063ea61) and
routes with no violation. Closed for the cell count and the outline. Its
layout of run 75 misses setup by 0.012 ns at one end and has 13 pins over the
slew limit, which signoff/pending lists, and fills 56.1% of the rows at the
start of placement against the target of 55%. Coverage: synthesis at commit
57efbaf, sign-off bench at N = 4 (17 of 17, pair_cycles 6,351.6, commit
912f2cb), unit bench solve with two lanes. Run 74 (runs/r74_lane_count.rst):
trial t7_60 at 55.3% estimated utilization, 8,118 of global-routing overflow
and no router violation. Run 75 (``make signoff`` of commit 3560359): no
router violation, DRC and LVS pass, setup -0.012 ns at one end and 13 slew
pins over at ss, 28 checks passed; its acceptance report measures 56.1%
utilization at the start of placement.

12. Clock structure (specification, section 16)
-----------------------------------------------

Until the datasheet of the clock structure was written, section 16 derived
the matched tree through the runs that built it. The figures below are those
that the records of runs 69 to 75 do not hold.

The fourth attempt (run 72) started from run 71's latest sink, traced on
sign-off's extraction without the derates of the constraints. The following
table gives it, with the arrival at each stage's load pin of the rising edge.

.. list-table:: Latest sink of run 71, u_solve.u_seq.win_re_q[21][17]
   :header-rows: 1
   :widths: 34 16 12 12 12 14

   * - Stage
     - Cell
     - Route (um)
     - Loads
     - ss (ns)
     - ff (ns)
   * - north pin to the trunk
     - port
     - 38
     - 1
     - 0.161
     - 0.069
   * - trunk, three inverters and the split, to the regional gate
     - clkinv_16
     - 1,863
     - 5
     - 0.999
     - 0.393
   * - solve gate to the first level's delay cell
     - sdlclkp_4
     - 33
     - 1
     - 1.312
     - 0.484
   * - delay cell to level 1
     - clkbuf_2
     - 4
     - 1
     - 1.716
     - 0.649
   * - level 1
     - clkinv_16
     - 621
     - 4
     - 2.145
     - 0.805
   * - level 2
     - clkinv_16
     - 579
     - 4
     - 2.534
     - 0.970
   * - level 3
     - clkinv_16
     - 602
     - 5
     - 2.931
     - 1.120
   * - level 4
     - clkinv_16
     - 342
     - 7
     - 3.358
     - 1.307
   * - level 5
     - clkinv_4
     - 166
     - 1
     - 3.727
     - 1.426
   * - tap
     - clkinv_16
     - 407
     - 19
     - 4.009
     - 1.541
   * - leaf buffer to the register
     - clkbuf_8
     - 118
     - 12
     - 4.355
     - 1.665

The common part reached the regional gate's clock pin at 0.999 ns (its
output at 1.31 to 1.59 ns, by the gate's load). The trunk's route from its
first inverter to the split is 1,804 um against 1,590 um of Manhattan
distance, since it runs down the channel between the north macro columns
west of the pin; the 214 um cost about 0.04 ns and stay, since the trunk and
the pin are not changed. The earliest sink (bank_v0 rdata1[3], 3.605 ns)
hung on the filter tree's second first-level branch of 105 sinks, whose
lower inverters the sizing had taken to clkinv_8, clkinv_8 and clkinv_4 and
whose tap drove one local gate (0.124 ns).

The following table gives each cause of run 71's spread and of the window's
upper edge, with its figure at ss and the fix of the fourth attempt. Section 16.3
of the specification gives the sizing and balance as they now stand.

.. list-table:: Causes in run 71 and their fixes
   :header-rows: 1
   :widths: 30 30 40

   * - Cause
     - Figure (run 71)
     - Fix
   * - the planner left leaf drivers beyond reach and hung them on the
       nearest node
     - 4 to 226 a tree (filter 226, solve 100, capture 73); a tap with 19
       leaf drivers over 407 um, 0.28 ns against 0.12 to 0.2 ns
     - leaf drivers count from the nearest point the short levels can pass,
       a child does not count drivers nearer than its own children can
       reach, the reach is counted in full before a driver is given up, and
       a tap takes only the drivers it was picked for (at most 12); a driver
       still unreached takes a tap of its own at the nearest place of the
       last level. The clock stage fails when a tap drives more than 12.
   * - the regional gate's load
     - the filter gate drove two clkinv_16 (0.076 pF) in 0.594 ns, the solve
       gate one delay cell in 0.313 ns; every tree was brought to the
       filter tree, so the solve path above carries a delay cell of 0.404 ns
     - before the sizing, every first-level inverter on a gate but the one
       of most sinks is fed through a clkbuf_16 (0.0075 pF)
   * - the balance target
     - the latest first-level branch (3.902 ns on the estimate) set the
       target of all trees
     - the target is the latest branch of at least 500 sinks, which is not
       padded itself, and each first-level delay cell is sized to the target
   * - children on the latest path
     - a level-4 wire with 7 children, a level-5 inverter sized down to
       clkinv_4 on the branch that held the latest sinks
     - sizing aims each level at the 75th percentile of its means rather than
       the 90th, and no size may take a branch's latest sink past its
       region's latest at full size; taps keep 0.33 ns of slew on the
       estimate, as the levels do
   * - leaf kinds
     - a local gate about 0.16 ns slower than a clkbuf_8 leaf buffer, both
       under one tap
     - the two kinds take taps of their own at each node
   * - small branches
     - the filter tree's second branch read 0.03 ns before the target on the
       estimate and 0.24 ns before the mean at sign-off
     - a leaf driver more than 0.2 ns before its tree's mean on the estimate
       gets a delay cell ahead of it
   * - repairs after the clock stage
     - leaf spans grew by more than 30 um on 10 of 2,380 leaf nets between
       the clock stage's start and its end, and not at all after it
     - none needed

On run 71 the capture, solve and filter means read 0.08 to 0.10 ns earlier
on the clock stage's estimate than at sign-off (output 0.04 ns later,
always-on 0.03 ns earlier), which put the aim of the window's middle, 3.75
ns at sign-off, at 3.65 to 3.67 ns on the estimate. In run 70 the estimate
read 0.40 ns where sign-off read 0.506 ns at the inputs of level 5 under a
level-4 wire of 16 children, which set the sizing's slew cap of 0.33 ns.

The insertion budget (specification, section 16.1) was drawn from sign-off's
extraction of run 69 (commit f598787, the bisected tree of release 1.1). Its
sinks were traced from the regional gate on. The nearest is the earliest
sink of run 69, and the others are the farthest kinds: the read-data strip
past an outer memory row, the outer rows' clock pins, the ends of the west
strip and the south edge. The following table gives them.

.. list-table:: Sinks of run 69 below the regional gate
   :header-rows: 1
   :widths: 30 12 22 12 12 12

   * - Sink
     - Route from the split (um)
     - Stages below the gate (longest nets, um)
     - ss (ns)
     - ff (ns)
     - Worst slew ss (ns)
   * - u_filter lane 3 ire_high[13], band (nearest)
     - 990
     - 6 clkinv_16, clkbuf_8 (1,249, 895, 596)
     - 3.585
     - 1.347
     - 0.422
   * - bank_v2 rdata1[22], north read-data strip
     - 1,880
     - 8 clkinv_16, sdlclkp_4 (1,833, 1,645, 2,364)
     - 4.966
     - 1.834
     - 0.634
   * - bank_v0 clk1, outer north row
     - 1,690
     - 8 clkinv_16, clkbuf_8 (1,833, 1,645, 1,043)
     - 4.773
     - 1.787
     - 0.522
   * - bank_v0 read1_q, west strip, north end
     - 2,390
     - 8 clkinv_16, clkbuf_8 (1,833, 1,645, 1,043)
     - 4.757
     - 1.781
     - 0.522
   * - bank_h0 clk1, outer south row
     - 1,690
     - 6 clkinv_16, clkbuf_2, clkbuf_8 (1,249, 1,256)
     - 4.063
     - 1.519
     - 0.422
   * - bank_h0 read1_q, west strip, south end
     - 2,390
     - 6 clkinv_16, clkbuf_1, clkbuf_8 (1,249, 973)
     - 3.811
     - 1.434
     - 0.422
   * - bank_h2 read1_q, south read-data strip
     - 1,830
     - 8 clkinv_16, clkbuf_8 (1,249, 1,256, 1,377)
     - 4.340
     - 1.638
     - 0.422

The paths below the gate passed 6 or 8 inverters, some with a delay cell,
and differed in their wire. The late ones passed nets of 1.3 to 2.4 mm that
reached loads on both sides of a memory row, whose stages took 0.44 to
0.68 ns at slews of 0.51 to 0.63 ns. The gate-to-sink spread was 1.381 ns at
ss and 0.487 ns at ff. Of run 69's 17,661 sinks, 12,903 stood in the middle
band, 3,261 in the west strip, 878 in the east strip and 597 in the other
strips and gaps, and 22 were memory clock pins. The matched tree has seven
stages below the gate, as many as run 69's shortest paths and two fewer
than its longest. Run 69's worst clock pin slew at tt was 123.9 ps. The
rule of double width and spacing that run 57 gave its upper levels left a
global-routing overflow of 34,718 against 5,212 without it, and on trial e
of run 70 92% of the rule's rise in overflow lay in the middle band
(runs/r70_matched_tree.rst, section 4).
