.. -----------------------------------------------------------------------------
.. r73_make_signoff.rst : make signoff with the finished matched tree (run 73)
.. -----------------------------------------------------------------------------

Run 73: make signoff from a clean clone of commit 967774e
=========================================================

Run 73 is ``make signoff`` from a clean clone of main at commit 967774e,
beside the folder of the locked limits, with an empty HOME and four threads
a layout stage, on this machine. It has the matched clk_core tree finished
at run 70's causes (specification, section 16), the flow of run
72's trial 22 with the finish stage of the same commit; its clock-stage and
global-routing figures equal that trial's. Continuous integration of the
same commit ran beside it. It took 51.0 minutes, of which the whole sign-off
run took about 36. Its figures are in runs/r73_signoff.csv (the run's
runs/signoff.csv), and its routed picture is runs/r73_routed.png.

1. Verdict
----------

.. code-block:: text

   PASS  slack        48 of 48 items passed, 410 s
   PASS  electrical   19 of 19 items passed, 410 s
   PASS  clocks       16 of 16 items passed, 683 s
   PASS  lvs          10 of 10 items passed, 1315 s
   PASS  rtl          7 of 7 items passed, 1455 s
   PASS  drc          3 of 3 items passed, 2141 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, levels, faults, record

Every check passed: lock, rebuilt, design, bench, size, coverage, grid,
structure, macros, antenna, placement, crossings, equiv, parasitics, slack,
electrical, corners, gatesim, mutants, power, ir, exceptions, clocks,
constrained, sdc, routing, lvs, rtl, drc and goals.

.. table:: Run 73 against run 71

   ==========================  ==============================  ==============================
   Item                        Run 71 (e5b41bc)                Run 73 (967774e)
   ==========================  ==============================  ==============================
   Verdict                     SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed
   Setup at ss, worst          +0.136 ns                       +0.228 ns
   Hold, worst                 +0.052 ns (shift, ff)           +0.090 ns (shift, ff)
   Slew over 0.5 ns            none                            none
   Clock pin slew at tt        128.3 ps                        142.3 ps
   clk_core insertion at ss    3.605 to 4.355 ns               3.539 to 4.112 ns
   mean, over 4.0, under 3.5   4.007 ns, 8,771, 0              3.860 ns, 1,702, 0
   clk_core skew, ss / ff      0.750 / 0.338 ns                0.573 / 0.263 ns
   Enable slack, setup / hold  4.819 / 1.257 ns                4.882 / 1.216 ns
   Gated clk_core flops        98.7%                           98.7%
   Utilization                 54.4%                           54.4%
   Cell area                   1,491,931 um2                   1,496,986 um2
   Wire                        7.39 m                          7.38 m
   Power                       204.7 mW                        206.7 mW
   Static IR drop              0.323% (5.17 mV)                0.329% (5.26 mV)
   Clock stage                 about 100 s                     122 s
   ==========================  ==============================  ==============================

2. The project's own checks
---------------------------

The acceptance report fails on insertion and utilization, which stand in
signoff/pending, and now passes the skew at ss and ff, the enable slack
(setup 4.882 ns, hold 1.216 ns, 0.041 ns less hold than run 71 and passing
as before) and the gating share (98.7%). Its failing case fails on
insertion, skew and utilization, as it must. The scan trace and the shift
simulation pass on the eight chains (2,339 and 2,340 cells) in four and two
states, and the broken-chain and ungated cases fail. The four-state
simulation passes. The router's antenna check finds no fault on the final
routes and 322 in its failing case. The tap check's failing case fails (223
of 433 taps over a budget of four). The views (GDS, LEF, Liberty at ss, tt
and ff for both modes, netlists, SPEF and SDC) were built from this
database, and their LEF, SDC and Liberty checks pass while each failing
case fails. ``make signoff`` ends with status 1, as it does while the
acceptance report fails.

3. Acceptance by region
-----------------------

The following table gives the acceptance report's insertion delay at ss and
ff on sign-off's extraction (ns).

.. table:: Run 73, clk_core insertion by region

   =========  ======  ================  =====  ================  =====
   Region     Sinks   ss                Skew   ff                Skew
   =========  ======  ================  =====  ================  =====
   capture    2,507   3.629 to 4.071    0.442  1.358 to 1.530    0.172
   solve      6,329   3.539 to 4.084    0.545  1.300 to 1.544    0.244
   filter     8,390   3.539 to 4.112    0.573  1.326 to 1.563    0.237
   output     202     3.668 to 3.788    0.121  1.380 to 1.421    0.041
   always-on  233     3.643 to 3.909    0.266  1.383 to 1.510    0.127
   all        17,661  3.539 to 4.112    0.573  1.300 to 1.563    0.263
   =========  ======  ================  =====  ================  =====

On the flow's own extraction of trial 22 of run 72, the same tree, the sinks
read 3.430 to 4.045 ns with a mean of 3.788 ns, so sign-off's extraction
reads them about 0.07 ns later and 0.04 ns narrower. The latest sink
(u_filter.g_window[1] samples, 4.112 ns) and the earliest (ls1 rdata0[30],
3.539 ns) were traced stage by stage on the run's extraction at ss and ff.

The latest sink passes the filter gate at 1.479 ns (0.48 ns with one
inverter and the clkbuf_16 on its output, against 0.594 ns in run 71), then
levels 1 and 2 of four children each (0.409 and 0.401 ns), level 3 of six
children over 614 um (0.452 ns), level 4 of seven children over 373 um
(0.450 ns), a level-5 inverter that the sizing took to clkinv_4 (0.359 ns),
a tap of 12 leaf drivers over 349 um (0.243 ns) and a clkbuf_8 leaf of 11
registers (0.319 ns). The earliest passes the solve gate and a first-level
delay cell sized to clkbuf_8 (1.620 ns), levels of two and three children
whose inverters the sizing took to clkinv_8, 8 and 4, a tap of three local
gates (0.148 ns) and a local gate of four registers (0.339 ns).

The window is missed by the spread: 0.573 ns of sinks against a window of
0.5 ns. Centred on the window, the tree would still leave 0.037 ns on each
side. The stages that limit it are the heavily loaded long levels on the
latest paths (a level-3 or level-4 wire with six or seven children takes
about 0.05 ns more than one with four, twice on the latest path) against the
lightly loaded ones of the earliest, which no sizing makes slower (design
review, CR-13), and the estimate's error by branch: the clock stage's
estimate read the latest sink 0.11 ns early and the earliest 0.15 ns late on
trial 17 of run 72 (design review, CR-9), so the balance, which sees the
estimate only, cannot correct it. The mean lies 0.11 ns above the window's
middle, since no step makes the latest large branch (the target of the
balance) earlier. A trial with at most six children on level 4 (run 72,
trial 23) came out with a skew of 0.664 ns and missed setup by 0.478 ns.

The built tree departs from the uniform path of the matched levels in these
ways on this run's database. The routes differ from the planned lengths (on
the two traced paths 600 to 724 um on the long levels, 348 and 373 um on
level 4 and 129 and 146 um on level 5). 147 leaf drivers are left beyond
their level's reach and hang on the nearest node (design review, CR-11).
The filter gate's second first-level inverter stands behind a clkbuf_16,
and the first-level delay cells (clkbuf_16 to clkbuf_2), 17 leaf delay cells
(clkbuf_1) and the one tap that the finish stage grew stand in some paths
and not in others. The stage's tap check found 435 taps, none with more
than 12 leaf drivers.

4. Release check
----------------

``signoff run signoff/xpic.toml --release`` was run on the clone after the
whole run, into a folder of its own, and took 36.2 minutes. It passed the
release bars:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2154 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS xpic: 31 passed; not applicable: frozen, levels, faults

Every check of the whole run passed again, and the record check found the
figures of runs/signoff.csv, which run 73 wrote and which is committed with
it, equal to its own. Release 1.3 is made at commit 967774e. The release
history gives its bars in its section on release 1.3, and its views are
those that run 73 built.
