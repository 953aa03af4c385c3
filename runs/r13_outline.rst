.. -----------------------------------------------------------------------------
.. r13_outline.rst : outline against global-route overflow
.. -----------------------------------------------------------------------------

Runs 13 to 15: outline against global-route overflow
====================================================

The floorplan sizes the outline so that standard cells and taps fill 55% of
the placeable area at the start of placement, the area being the core less
the memories, their 10 um halos and the channels. At N = 6 that gives a
2,530 um square. Runs 13 to 15 repeated run 11 (commit d1a55c4) at larger
outlines to find how much of the overflow the outline decides.

.. table:: Outline, utilization and overflow (clk_core WNS, all clocks met)

   ===  =========  ============  ========  ========  =========================
   Run  Side (um)  Utilization   Density   WNS (ns)  Overflow
   ===  =========  ============  ========  ========  =========================
   11   2,530      55.1%         0.78      +0.173    9,524 (11.8% of the die)
   15   2,600      47.4%         0.70      +0.168    7,802 (3.0% of the die)
   13   2,645      43.4%         0.78      +0.230    1,464 (5.6% of the die)
   14   2,645      43.4%         0.70      +0.215      653 (1.2% of the die)
   ===  =========  ============  ========  ========  =========================

The share of the die over its routing capacity is the share of gcells whose
demand exceeds what detailed routing can fill, as the global router reports
it. At 55% the middle band holds the solve and filter lanes at 0.78 density,
and its horizontal tracks (met1 and met3 only, with met5 kept for power)
overflow. The largest outline that the specification allows (7 mm2) nearly
clears the overflow but leaves the utilization at 43%, under the
specification's 55%.

Decision
--------

The flow keeps the specification's 55% (outline ``auto``), so the floorplan
check passes and global routing still overflows. The outline is a setting of
the flow (``OUTLINE``), and the choice between 55% utilization and a routable
placement at up to 2,645 um is open until the outline is set at RTL freeze.

Not checked: detailed routing at any outline.
