.. -----------------------------------------------------------------------------
.. r57_matched_tree.rst : clk_core tree on a matched pattern
.. -----------------------------------------------------------------------------

Run 57: clk_core tree on a matched pattern
==========================================

Run 57 replaces the bisected levels of the clock stage with a pattern of
fixed levels from the split, so that sinks of one region see the same cells
and the same wire at each level. It is a clock stage trial on the placement
of this branch (``make place``, then ``make cts``), judged on the stage's
calibrated estimates at ss without derates. The old stage (commit fbaca84)
was run on the same placement for comparison.

1. Cause
--------

The stage of release 1.0 bisected the leaf drivers, put each cell midway
between its two children and then balanced the last levels with delay
cells, shortcuts, twins and re-fed leaf drivers. Level nets of one level ran
from 0.1 mm to 1 mm, and the wire estimate's error grows with the wire
(+0.115 ns at the leaf inputs in run 47), so the balance steps chased a
different error at every branch. On run 56's SPEF at ss the sinks came from
3.559 to 4.326 ns (spread 0.767 ns), and the always-on and solve branches
passed chains of four and three clkbuf_2.

2. Construction
---------------

Leaf drivers are built as before: local gates copied to groups of at most
eight registers, and clkbuf_8 leaf buffers for up to 12 sinks within 100 um.
flow/clock_plan.py then draws one H-tree in the middle band, which lies
between the inner memory rows and across the whole core, so every point of
it is free of memories and blockages by construction. The following table
gives its levels, the same for all five trees.

.. table:: Levels of the pattern

   =====  =========  ===========  ==============  =====================
   Level  Direction  Length (um)  Cells           Cell
   =====  =========  ===========  ==============  =====================
   root   beside     10           2 per region    clkbuf_16
   1      across     641          2               clkinv_16
   2      across     321          4               clkinv_16
   3      across     160          8               clkinv_16
   4      down       167          16              clkinv_16
   5      across     80           32              clkinv_16
   6      down       83           64 taps         clkinv_16, 8 or 4
   =====  =========  ===========  ==============  =====================

Each leaf driver goes to the tap nearest along the routes round the
memories. Drivers farther than 250 um from every tap, and those past 40 on
one tap, are grouped within 700 um, and each group gets a level-5 and a
level-6 cell of its own beside it, fed from the level-4 cell above the
nearest tap. A region builds only the branches that reach its own drivers;
a cell with one near child and a tap with few drivers take a smaller size.
The nets from the roots to the taps get a rule of double width and spacing
on met3 and met4, and all tree cells and nets are held by dont_touch. The
bisected levels, twins, shortcuts, delay cells and leaf re-feeds of the
clk_core tree are removed (clk_smp and pclk keep their delay cells at the
root for the shift mode). The cell sizes bring the mean to 3.720 ns on the
estimate with no delay cell.

3. Results at placement
-----------------------

The pattern itself holds. The output region, whose drivers all lie in the
band, reads its taps within 0.046 ns and its sinks within 0.130 ns. In the
band 1,980 of 2,573 leaf drivers hang on the 64 pattern taps. The other 593
(the west strip above and below the band, the read data strips past the
memories and the overflow of the densest taps) hang on 61 groups fed over
long wires from the level-4 cells. Those wires load the level-4 nets to
slews of 0.6 to 0.8 ns, and the taps under them come up to 0.9 ns after the
band's. The following table gives arrival at ss on the calibrated wires
(commit d1312b6, ns).

.. table:: Run 57 at placement, taps and sinks by region

   =========  =====  ======================  ======================
   Region     Taps   Taps least / 50% / most  Sinks least / 50% / most
   =========  =====  ======================  ======================
   capture    40     2.603 / 3.079 / 3.173    2.921 / 3.690 / 3.884
   solve      61     2.677 / 3.049 / 3.249    3.001 / 3.658 / 3.958
   filter     79     2.685 / 3.350 / 3.523    3.015 / 4.001 / 4.731
   output     5      2.590 / 2.627 / 2.636    2.973 / 3.049 / 3.103
   always-on  14     2.475 / 2.889 / 2.957    2.807 / 3.317 / 3.820
   =========  =====  ======================  ======================

The following table compares the two stages on the same placement.

.. table:: Clock stage of fbaca84 and of d1312b6, same placement

   ==================================  ================  ================
   Item                                fbaca84           d1312b6
   ==================================  ================  ================
   sinks after the tree (ns)           3.437 to 4.478    2.807 to 4.731
   spread after the tree (ns)          1.041             1.925
   delay cells in the clk_core tree    about 600         0
   clock nets over 0.40 ns at ss       6                 14
   setup after the stage (ns)          -0.582            -1.602
   hold after the stage (ns)           -0.022            -0.153
   ==================================  ================  ================

4. What failed and what is open
-------------------------------

* The trial misses its aim. Matched paths need every tap at the same route
  length from the split. The band pattern gives 1,450 um, while the read
  data strips past the outer memory rows lie about 2,350 um from the split
  along the channels and the west strip's ends about 2,000 um. A pattern
  that reaches them needs about 2,350 um on every path, with the band's
  branches lengthened by their placement. Two planners that placed each
  level at one route length from its parent, one from the taps up and one
  from the split down, were tried on this placement and not committed. Both
  let the level lengths grow (to 2.5 to 3.2 mm at the lower levels),
  because a cell set off to the side of its group leaves the next level
  farther to go.
* The groups outside the band should have their own chain of cells from a
  higher level rather than share the level-4 nets. A trial that gave each
  group its own level-4 cell moved the load to the level-3 nets and read
  2.816 to 4.888 ns.
* Global routing of this tree (``make route``) ended at 34,718 tracks of
  overflow, where run 56 ended at 5,212. Its cause (the rule of double width
  and spacing on the upper nets, or the five regions' cells that stand
  together at every point of the pattern) was not found. Detailed routing
  was stopped, and the routed repair and sign-off's extraction of this tree
  were not reached, so no figure above comes from a SPEF, and the offset
  between the estimate and sign-off for this tree is not measured.
* ff, clock pin slew at tt and the acceptance report were not run.
