.. -----------------------------------------------------------------------------
.. r71_make_signoff.rst : make signoff with the matched clock tree (run 71)
.. -----------------------------------------------------------------------------

Run 71: make signoff from a clean clone of commit e5b41bc
=========================================================

Run 71 is ``make signoff`` from a clean clone of main at commit e5b41bc,
beside the folder of the locked limits, with an empty HOME and four threads
a layout stage, on this machine. It has the matched clk_core tree of run 70's
variant E with the finish stage's repeaters on the planned trees' long nets
(variant E2, runs/r70_matched_tree.rst); its clock-stage and routing
databases are byte for byte those of that variant. Continuous integration of
the same commit ran beside it for its first 20 minutes. It took 49.3 minutes,
of which the whole sign-off run took about 34. Its figures are in
runs/r71_signoff.csv (the run's runs/signoff.csv), and its routed picture is
runs/r71_routed.png.

1. Verdict
----------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 181 s
   PASS  slack        48 of 48 items passed, 399 s
   PASS  electrical   19 of 19 items passed, 400 s
   PASS  clocks       16 of 16 items passed, 709 s
   PASS  lvs          10 of 10 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 2037 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, levels, faults, record

Every check passed: lock, rebuilt, design, bench, size, coverage, grid,
structure, macros, antenna, placement, crossings, equiv, parasitics, slack,
electrical, corners, gatesim, mutants, power, ir, exceptions, clocks,
constrained, sdc, routing, lvs, rtl, drc and goals. signoff/pending holds
only the project's acceptance rows, which sign-off does not read.

.. table:: Run 71 against run 69

   ==========================  ==============================  ==============================
   Item                        Run 69 (f598787)                Run 71 (e5b41bc)
   ==========================  ==============================  ==============================
   Verdict                     SIGNOFF OPEN, 28 passed         SIGNOFF PASS, 30 passed
   Setup at ss, worst          +0.119 ns                       +0.136 ns
   Hold, worst                 +0.086 ns                       +0.052 ns
   Slew over 0.5 ns            22 at ss, none at tt or ff      none
   Clock pin slew at tt        123.9 ps                        128.3 ps
   clk_core insertion at ss    3.584 to 4.966 ns               3.605 to 4.355 ns
   clk_core skew, ss / ff      1.382 / 0.487 ns                0.750 / 0.338 ns
   Cells, synthesized          93,155                          93,155
   Cell area                   1,491,334 um2                   1,491,931 um2
   Wire                        7.39 m                          7.39 m
   Power                       207.5 mW                        204.7 mW
   Static IR drop              0.328%                          0.323% (5.17 mV)
   Clock stage                 304 s                           about 100 s
   ==========================  ==============================  ==============================

2. The project's own checks
---------------------------

The acceptance report fails on insertion, skew and utilization, which stand
in signoff/pending, and passes the enable slack (setup 4.819 ns, hold
1.257 ns) and the gating share (98.7%). Its failing case fails on skew at
ff, as it must. The scan trace and the shift simulation pass on the eight
chains (2,339 and 2,340 cells) in four and two states, and the broken-chain
and ungated cases fail. The four-state simulation passes. The router's
antenna check finds no fault on the final routes and 295 in its failing
case. The views (GDS, LEF, Liberty at ss, tt and ff for both modes,
netlists, SPEF and SDC) were built from this database, and their LEF, SDC
and Liberty checks pass while each failing case fails. ``make signoff``
ends with status 1, as it does while the acceptance report fails.

3. Acceptance by region
-----------------------

The following table gives the acceptance report's insertion delay at ss and
ff on sign-off's extraction (ns).

.. table:: Run 71, clk_core insertion by region

   =========  =====  ================  =====  ================  =====
   Region     Sinks  ss                Skew   ff                Skew
   =========  =====  ================  =====  ================  =====
   capture    2,507  3.791 to 4.311    0.520  1.398 to 1.649    0.251
   solve      6,329  3.746 to 4.355    0.609  1.389 to 1.665    0.276
   filter     8,390  3.605 to 4.205    0.600  1.327 to 1.607    0.280
   output     202    3.950 to 4.088    0.138  1.483 to 1.537    0.054
   always-on  233    3.881 to 4.177    0.297  1.464 to 1.570    0.106
   all        17,661 3.605 to 4.355    0.750  1.327 to 1.665    0.338
   =========  =====  ================  =====  ================  =====

The mean is 4.007 ns at ss, 8,771 sinks lie over 4.0 ns and none under
3.5 ns. On the flow's own extraction of the same database (run 70's E) the
sinks read 3.504 to 4.279 ns, so sign-off's extraction reads them 0.08 to
0.10 ns later. The stages that limit the figures are named in
runs/r70_matched_tree.rst and in the rows of signoff/pending.

4. Release check
----------------

``signoff run signoff/xpic.toml --release`` was run on the clone after the
whole run, into a folder of its own, and took 33.4 minutes. It passed the
release bars:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS xpic: 31 passed; not applicable: frozen, levels, faults

Every check of the whole run passed again, and the record check found the
figures of runs/signoff.csv, which run 71 wrote and which is committed with
it, equal to its own. Release 1.2 is made at commit e5b41bc. The release
history gives its bars in its section on release 1.2, and its views are
those that run 71 built.
