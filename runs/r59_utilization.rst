.. -----------------------------------------------------------------------------
.. r59_utilization.rst : outline narrowed to 55% utilization
.. -----------------------------------------------------------------------------

Run 59: outline narrowed to 55% utilization
===========================================

Release 1.0 (run 56, commit 950e09c) started placement with cells and taps
on 53.8% of the placeable area, against the 55% of the plan. Runs 13 and 21
had reached 55% by smaller squares, and the middle band then overflowed.
Run 59 keeps the square's height and arrangement and takes whole sites out
of the width instead. The figures of section 3 come from ``make
route_global timing`` on one netlist (commit fbaca84's RTL, 90,005 instances
after synthesis, the same file in every run), with four threads, and from
the acceptance report's own script (``flow/acceptance_start.tcl``) on each
run's ``scan.odb``. Section 4 takes placements of both outlines on through
the clock tree, routing and routed repair.

1. Why the square stops at 54%
-------------------------------

The outer memories must have their top edges about 0.8 um above a multiple
of 6.9 um, and ls0 and ls1 sit flush with the core's south and north edges,
which lie on cell rows. Rows are 2.72 um high, so the core's top edge can
only take the row heights 2,477.92 um and 2,567.68 um near the outline, 89.76
um apart. Every square from 2,577.7 um up to the 2,645 um cap has the same
core height. The smallest of them on the outline grid, 2,585.2 um, is the
release outline, and the next square down (2,576.0 um) drops to the lower
core height and puts the cells on 60.8% of the placeable area. Shrinking the
middle band by a few rows is therefore not possible without breaking the
memory alignment, while the width is free to move by whole sites.

The floorplan's estimate was also off by 0.7 points. It took the core less
the union of the blockages as the placeable area, and a flat tap share of
1.64%. The rows come out 27,200 um2 smaller than that union, because a
channel cuts every row that it touches, the pieces are snapped inward to
sites and the tap stage drops pieces under 14 um. Rows along an edge, a
channel or a halo also get a tap every 13.8 um instead of every 27.6 um,
which makes the taps 1.70% of the rows.

2. Change
---------

Commit fe610a3 changes ``flow/floorplan.py`` and ``scripts/check_floorplan.py``:

* The estimate is made on the rows as the floorplan stage cuts them
  (channels inward, halos outward, pieces under 14 um dropped) and on taps
  counted along those rows. At the 2,585.2 um square it gives 54.02%, where
  the acceptance script measures 54.01%.
* The outline is the smallest square that meets the target, as before, and
  its width then comes down one site (0.46 um) at a time while the estimate
  stays at or under 55% and the aspect ratio at or under 1.02. On this
  netlist that is 2,562.2 um x 2,585.2 um (6.624 mm2). The 23 um come out of
  the strips west and east of the memory columns, 173.4 um to 161.0 um and
  142.5 um to 131.9 um. The memory columns move 12.4 um west, and the
  middle band's height, the channel widths and the memory rows are
  unchanged.
* The floorplan check judges utilization to the whole percent, as the
  acceptance report does, instead of within two points. It now fails the
  square (``FAIL utilization: 54.0% is not 55%``) and passes the narrowed
  outline.

3. Results
----------

The following table compares the release outline on commit fbaca84 with the
narrowed one on commit fe610a3. Overflow is counted at the routing stage's
layer capacities, as in run 21. The square was run again with the script
of commit fe610a3 (``OUTLINE=2585.2``) and the narrowed outline again from an
empty build folder, and both repeats gave the same figures to the last digit.

.. table:: Square against narrowed outline (ss, ideal clocks)

   ============================================  ============  ============
   Figure                                        fbaca84       fe610a3
   ============================================  ============  ============
   Outline (um)                                  2,585.2 sq.   2,562.2 x
                                                               2,585.2
   Die area (mm2)                                6.683         6.624
   Cells at the start of placement (um2)         1,115,701     1,115,701
   Taps (um2)                                    36,364        35,752
   Rows, the placeable area (um2)                2,133,113     2,094,476
   Utilization, cells and taps over rows         54.01%        54.98%
   Floorplan's estimate                          53.29%        54.98%
   Overflow met1                                 4,714         4,175
   Overflow met2                                 1,379         1,171
   Overflow met3                                 1,963         1,472
   Overflow met4                                 114           91
   Overflow, total                               8,170         6,909
   clk_core WNS, placed (ns)                     -1.880        +0.161
   clk_core TNS, placed (ns)                     -338.45       0.00
   Hold WNS, placed (ns)                         +0.560        +0.389
   WNS on global routes (ns)                     -2.721        -0.770
   Floorplan check                               fails         pass
                                                 utilization
   ============================================  ============  ============

For reference, run 56's own placement log (commit 950e09c, an earlier APB
unit) gives -1.442 ns placed and 53.8% utilization, and it has no
global-route log.

The placer's result moves a great deal with small changes to the floorplan,
so each outline was also run at four neighbouring widths, within 3.7 um of
it. The following table gives those runs, on the same netlist with the
script of commit fe610a3 and the outline set by ``OUTLINE``.

.. table:: Placement spread at neighbouring widths (height 2,585.2 um)

   ==========  ===========  ========  ========  ========  =====  ========  ========
   Width (um)  Utilization  met1      met2      met3      met4   Total     WNS (ns)
   ==========  ===========  ========  ========  ========  =====  ========  ========
   2,585.20    54.01%       4,714     1,379     1,963     114    8,170     -1.880
   2,584.28    54.05%       6,798     1,504     2,895     117    11,314    -0.978
   2,583.36    54.09%       5,998     1,688     3,001     92     10,779    -1.561
   2,582.44    54.13%       7,751     2,079     2,662     128    12,620    -3.175
   2,581.52    54.16%       6,185     1,651     2,591     123    10,550    -1.199
   2,564.96    54.86%       3,999     1,311     1,703     125    7,138     -0.738
   2,564.04    54.89%       4,724     1,318     1,851     123    8,016     -1.163
   2,563.12    54.94%       3,838     1,217     1,521     65     6,641     -0.253
   2,562.20    54.98%       4,175     1,171     1,472     91     6,909     +0.161
   2,561.28    55.01%       4,678     1,351     1,888     112    8,029     +0.040
   ==========  ===========  ========  ========  ========  =====  ========  ========

The five narrowed outlines overflow by 6,641 to 8,029 tracks and the five
near-square ones by 8,170 to 12,620, so the narrower outline routes no worse
at global routing on any sample. Its placed WNS ranges from -1.163 to
+0.161 ns, against -3.175 to -0.978 ns. Most of the difference lies in the
east column channel and where it opens into the middle band (x 1,550 to
1,850 um, y 800 to 1,800 um), which lacks 4,707 tracks at fbaca84 and 2,570
at fe610a3. The row channel north of chol0 goes from 957 to 1,398 and the
north edge at the east column channel from 6 to 452, and the rest of the die
is level (2,500 and 2,489). The cause of the gain at the channel mouth was
not isolated from the placer's spread.

4. Clock tree and routing
-------------------------

Both outlines were taken on through the clock, routing and routed repair
stages (``build/cts/eco.odb``), from the placements of section 3. The clock
stage as committed stopped on the narrowed outline while it made its delay
cells legal::

   tree cells tried again at offset -25 0: 3
   Error: cts.tcl, 1032 no free place near (1421.86, 2593.2)

A delay cell aimed at the north edge was tried 50 um above it, outside the
core, and the search for a free point round it, which widens in steps of
1.3 times, found none. With the offset kept inside the core the same search
stopped again at (1441.64, 2498.64) on bank_v2, having stepped over the
8 um of free rows between the memory's halo and the channel above it. The
narrowed outline's clock tree, routing and repair were therefore run with a
copy of the clock stage in the build folder that skips such a retry and
keeps the cell where the previous legalization put it. The copy differs
from the committed stage only where the committed stage stops, so the
square was run with the stage as committed.

The following table gives the routing stage's own global route (after the
clock tree and repair, same layer capacities), the detailed route and the
routed repair on the flow's extraction at ss.

.. table:: Routing stages (commit fe610a3, clock stage as stated)

   ============================================  ============  ============
   Figure                                        2,585.2 sq.   2,562.2 x
                                                               2,585.2
   ============================================  ============  ============
   Clock stage                                   as committed  copy
   clk_core insertion at ss, after repair (ns)   3.412 to      3.459 to
                                                 4.478         4.494
   Overflow met1                                 12,141        13,447
   Overflow met2                                 10,056        12,429
   Overflow met3                                 4,245         4,254
   Overflow met4                                 832           1,204
   Overflow, total                               27,274        31,334
   Share of the die over what routing can fill   7.7%          9.3%
   Detailed routing violations                   0             0
   Wire length after routing (m)                 8.013         8.222
   Setup WNS, routed repair (ns)                 -0.518        -1.379
   Setup TNS, routed repair (ns)                 -216.5        -668.1
   Hold WNS, routed repair (ns)                  +0.082        +0.082
   Antenna faults after repair                   1             1
   ============================================  ============  ============

At the routing stage the order of section 3 is reversed. The narrowed
outline lacks 4,060 tracks more, most of them vertical in the middle band
between x 600 and 1,800 um, and its tightest gcell is at the mouth of the
west column channel (952 um, 1,628 um, 172% of what detailed routing can
fill, against 135% at 1,118 um, 1,615 um on the square). Both detailed
routes end without a violation. The routed repair leaves the narrowed
outline 0.86 ns further from closure. Its worst path at the routing stage
runs from the capture unit's frame_base_q to the aligner's in_age_base_q,
both placed in the middle band near x 880 to 1,060 um, under the fullest
bins of its overflow map.

One routed placement of each outline says little, since the placements of
section 3 already spread widely. The placements two sites away (2,584.28 um
and 2,563.12 um wide) were therefore taken through the same stages, both
with the copy of the clock stage, and the following table gives them.

.. table:: Routing stages at the neighbouring widths (commit fe610a3)

   ============================================  ============  ============
   Figure                                        2,584.28 x    2,563.12 x
                                                 2,585.2       2,585.2
   ============================================  ============  ============
   Overflow met1                                 27,258        9,299
   Overflow met2                                 28,530        9,370
   Overflow met3                                 9,709         3,788
   Overflow met4                                 5,366         1,123
   Overflow, total                               70,863        23,580
   Share of the die over what routing can fill   17.2%         8.1%
   Detailed routing violations                   12,944,       0
                                                 stopped
   Wire length after routing (m)                 not finished  7.870
   Setup WNS, routed repair (ns)                 not run       -0.588
   Setup TNS, routed repair (ns)                 not run       -149.8
   Hold WNS, routed repair (ns)                  not run       +0.081
   Antenna faults after repair                   not run       0
   ============================================  ============  ============

Here the order is that of section 3 again. The near-square placement's
tree and repair left the routing stage with 70,863 tracks lacking (410% of
capacity at 193 um, 1,628 um, where the west strip meets the middle band),
and its detailed route still had 12,944 violations after six passes of
about five minutes each, when it was stopped. The narrowed one overflows
less than either square run and ends its routed repair at -0.588 ns.
Across the four routed runs the routed figures follow the placement more
than the outline, and the placement changes with a shift of two sites.

5. Verdict
----------

The narrowed outline meets 55% by the acceptance report's measure (54.98%,
judged 55%) and by the floorplan check. At the placement stage's global
route it lacks fewer tracks than the release outline on every layer and its
placed clk_core WNS is 2.04 ns better, which is the test that a candidate
outline must pass, and the runs at four neighbouring widths of each outline
agree. It is therefore a candidate. Carried on through the clock tree and
routing, both narrowed placements detail-route without a violation. The
first has 15% more global-route overflow than the square and a routed
repair 0.86 ns worse (-1.379 ns against -0.518 ns), and the second overflows
less than both square runs and ends at -0.588 ns, so at the routing stage
the two outlines are not told apart by these four runs. The committed clock
stage cannot build the tree of the first narrowed placement. The outline
must not replace the 2,585.2 um square before the clock stage's retry
outside the core or over a narrow gap is made safe.

Not run: the routed repair of the 2,584.28 um placement, whose detailed
route was stopped, the acceptance report on a routed database, IR drop and
sign-off. The copy of the clock stage was not committed.
The narrower die shortens every met5 strap by 23 um and moves the north and
south pin regions with the memory columns, and neither was checked beyond
the floorplan check. The specification's floorplan figures, the limits'
outline comment and the open utilization item still describe the
2,585.2 um square.

6. Trial on the netlist of commit f6762d0
-----------------------------------------

Once the clock stage brought points beyond the core to its edge (commit
8085c09), both outlines were built side by side on the netlist of commit
f6762d0, whose synthesis counts the 5% derate and the skew between
registers. The narrowed outline came to 2,570.0 x 2,585.2 um (the estimate's
55.0%). The following table gives the figures of the two builds.

.. table:: Square and narrowed outline, netlist of f6762d0

   =================================  ================  ================
   Item                               Square            Narrowed
   =================================  ================  ================
   clock stage setup WNS (ns)         -0.480            -2.717
   clock stage setup TNS (ns)         -0.889            -99.143
   clock stage hold WNS (ns)          +0.033            -0.043
   global route overflow, total       37,364            101,434
   global route wire (m)              10.87             11.81
   setup WNS on the global routes     -1.833            -9.463
   =================================  ================  ================

The narrowed build was stopped in detailed routing. The square outline of
2,585.2 um stays, and utilization stays an open item at 53.6%.
