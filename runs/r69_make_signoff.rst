.. -----------------------------------------------------------------------------
.. r69_make_signoff.rst : make signoff with the slew fixes by cause (run 69)
.. -----------------------------------------------------------------------------

Run 69: make signoff from a clean clone of commit f598787
=========================================================

Run 69 is ``make signoff`` from a clean clone of main at commit f598787,
with an empty HOME, four threads a layout stage, on this machine, with
continuous integration of the same commit beside it for its first 31
minutes. It has the flow of run 68's trial q (runs/r68_slew_classes.rst):
run 67's clock stage, the shift-mode hold stage on the placed tree, and the
slew ECO by cause on the routed design. Its clock-stage, shift-mode and
routing databases and its final DEF are byte for byte those of trial q,
so sign-off's figures below repeat that trial's. It took 68.2 minutes.

The clone stood outside the folder that holds the locked limits, so the
lock check had nothing to compare (N/A). ``signoff run signoff/xpic.toml
--only lock`` from a clone of the same commit beside the locked limits
passed (2 of 2 items).

1. Verdict
----------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 260 s
   PASS  slack        48 of 48 items passed, 521 s
   OPEN  electrical   17 of 19 items passed, 536 s
           fail slew/func/ss_100C_1v60: 22 pins over; worst clk_filter_1_1_1_1_1_1_twin2/A 0.6331 ns (at most 0.5), clk_solve_leaf_571/A 0.6034 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 22 pins over; worst clk_filter_1_1_1_1_1_1_twin2/A 0.6331 ns (at most 0.5), clk_solve_leaf_571/A 0.6034 ns (at most 0.5)
   PASS  clocks       16 of 16 items passed, 836 s
   PASS  drc          3 of 3 items passed, 2497 s
   SIGNOFF OPEN xpic (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, levels, faults, record

Every other check passed: rebuilt, design, bench (17 items), size,
coverage, structure, grid, macros, placement, crossings, equiv, parasitics,
corners, gatesim, mutants, power, ir, exceptions, constrained, sdc,
routing, lvs, rtl and goals. The only open item is the slew row of
signoff/pending: 22 pins over 0.5 ns at ss in both modes, all on six clock
nets, none at tt or ff.

.. table:: Run 69 against run 67

   ==========================  ==============================  ==============================
   Item                        Run 67 (1a7bb7f)                Run 69 (f598787)
   ==========================  ==============================  ==============================
   Verdict                     SIGNOFF FAIL, 27 passed         SIGNOFF OPEN, 28 passed (lock N/A
                                                               here, passed beside the limits)
   Failed or open              failed clocks; open antenna,    open electrical
                               electrical
   Setup at ss, worst          +0.0406 ns                      +0.1188 ns
   Hold, worst                 +0.1092 ns                      +0.0856 ns (shift mode, ff)
   Slew over 0.5 ns            50 at ss, 1 at tt, 0 at ff      22 at ss (six clock nets), 0, 0
   Clock pin slew at tt        1 of 18,717 over, 151.66 ps     none over; worst 123.9 ps
   Antenna (sign-off's check)  net181629, 3,061 against 400    passes
   Cells, synthesized          93,155                          93,155
   Cell area                   1,492,028 um2                   1,491,334 um2
   Wire                        7.42 m                          7.39 m
   Power                       207.6 mW                        207.5 mW
   IR drop                     0.328%                          0.328% (5.25 mV)
   Routing stage, finish       891 s, 117 s                    579 s, 90 s
   Time                        85.8 min                        68.2 min
   ==========================  ==============================  ==============================

The figures that the run's ``--record`` wrote are in runs/r69_signoff.csv;
runs/signoff.csv keeps release 1.0's. The routed picture is
runs/r69_routed.png (also the README's).

2. The project's own checks
---------------------------

.. table:: Own checks of make signoff, run 69

   ==========================  ============================================================
   Check                       Result
   ==========================  ============================================================
   Acceptance report           FAIL: insertion, skew, utilization; enable and gated pass;
                               its failing case fails as it must
   Scan trace and shift        PASS, eight chains, 5,080 shift cycles, four and two states;
                               the broken chain and the ungated case fail as they must
   Four-state simulation       PASS
   Router's antenna check      no fault; failing case 318 nets
   Views and their checks      PASS (LEF, SDC, Liberty within +0.025 and -0.05 ns in the
                               functional mode); each failing case fails
   ==========================  ============================================================

``make signoff`` ends with status 1 because the acceptance report fails.

.. table:: clk_core insertion and skew at ss (acceptance report)

   ==========  ===============================  ===============================
   Region      Run 67                           Run 69
   ==========  ===============================  ===============================
   capture     3.652 to 4.252 ns                3.645 to 4.222 ns
   solve       3.756 to 4.184 ns                3.748 to 4.174 ns
   filter      3.604 to 4.815 ns                3.584 to 4.966 ns
   output      3.704 to 4.001 ns                3.691 to 3.997 ns
   always-on   3.728 to 4.133 ns                3.745 to 4.201 ns
   all         3.604 to 4.815 ns, mean 3.967,   3.584 to 4.966 ns, mean 3.977,
               5,430 of 17,661 over 4.0 ns      6,125 of 17,661 over 4.0 ns
   skew        1.210 ns at ss, 0.430 ns at ff   1.382 ns at ss, 0.487 ns at ff
   ==========  ===============================  ===============================

The clock stage's database is the same in both runs; the routing stage
differs. The latest sinks are the read registers of bank_v2's port 1 by
the north edge (4.966 ns), below the planned-tree net
clk_filter_1_1_1_1_1_twin4, one of the six nets over the slew limit
(0.633 ns at its far load in run 69, 0.613 ns in run 67). Run 67's figures
stay the best of the insertion and skew rows. Utilization is 54.4% in
both.

3. Release 1.1
--------------

Release 1.1 is not made: its first bar, no open row but the antenna tool
row and the acceptance rows, fails on the slew row (six clock nets).
``signoff run signoff/xpic.toml --release`` was therefore not run, and the
views of run 69 were built and checked by ``make signoff`` but are not
release views.
