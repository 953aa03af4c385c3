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
