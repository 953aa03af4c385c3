.. -----------------------------------------------------------------------------
.. r75_make_signoff.rst : make signoff of the repaired RTL at N = 4 (run 75)
.. -----------------------------------------------------------------------------

Run 75: make signoff from a clean clone of commit 3560359
=========================================================

Run 75 is ``make signoff`` from a clean clone of main at commit 3560359,
with an empty HOME and four threads a layout stage, on this machine. It
has the repaired RTL of the faults found in release 1.3 at N = 4, the
outline frozen at 2,585.2 um and the placement density of 0.60 that run 74
chose (runs/r74_lane_count.rst); its layout equals run 74's trial t7_60.
Continuous integration of the same commit ran beside it (24 passed, 0
failed, 40.5 minutes). It took 93.7 minutes: the flow 27 (the ECO stage
13.6), the whole sign-off run about 59 (DRC 59 of them) and the views and
the project's own checks the rest. Its figures are in runs/r75_signoff.csv
(the run's runs/signoff.csv), and its routed picture is runs/r75_routed.png.

1. Verdict
----------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 704 s
         fail slew/func/ss_100C_1v60: 13 pins over; worst u_apb.u_regs.cfg_frame_len[9]$_DFFE_PP0P_/D 0.6119 ns (at most 0.5)
         fail slew/shift/ss_100C_1v60: 13 pins over; worst u_apb.u_regs.cfg_frame_len[9]$_DFFE_PP0P_/D 0.6119 ns (at most 0.5)
   FAIL  slack        47 of 48 items passed, 705 s
         fail setup/func/ss_100C_1v60: -0.01169 ns (at least 0), u_solve.u_seq.paired_q$_DFFE_PP_/Q to
              u_solve.u_seq.g_lane[1].u_lane.a_plus_q[13]$_DFF_P_/D; 1 of 50764 endpoints miss
   PASS  lvs          10 of 10 items passed, 2262 s
   PASS  rtl          7 of 7 items passed, 2198 s
   PASS  drc          3 of 3 items passed, 3555 s
   SIGNOFF FAIL xpic (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, levels, faults, record

Every other check passed: lock, rebuilt, design, bench, size, coverage,
grid, structure, macros, antenna, placement, crossings, equiv, parasitics,
corners, gatesim, mutants, power, ir, exceptions, clocks, constrained, sdc,
routing, lvs, rtl, drc and goals. The two misses stand in signoff/pending;
their causes and the finish-stage trials that did not mend them are in
runs/r74_lane_count.rst, section 3.

.. table:: Run 75 against run 73 (release 1.3)

   ==========================  ==============================  ==============================
   Item                        Run 73 (967774e, N = 6)         Run 75 (3560359, N = 4)
   ==========================  ==============================  ==============================
   Verdict                     SIGNOFF PASS, 30 passed         SIGNOFF FAIL, 28 passed
   Synthesized cells           93,155                          95,836
   Setup at ss, worst          +0.228 ns                       -0.012 ns (one end)
   Hold, worst                 +0.090 ns (shift, ff)           +0.063 ns (shift, ff)
   Slew over 0.5 ns            none                            13 pins at ss, worst 0.612 ns
   Clock pin slew at tt        142.3 ps                        125.7 ps
   clk_core insertion at ss    3.539 to 4.112 ns               3.464 to 4.175 ns
   mean, over 4.0, under 3.5   3.860 ns, 1,702, 0              3.835 ns, 1,601, 35
   clk_core skew, ss / ff      0.573 / 0.263 ns                0.711 / 0.293 ns
   Enable slack, setup / hold  4.882 / 1.216 ns                4.714 / 1.264 ns
   Enable registers direct     not judged                      4 of 4
   Gated clk_core flops        98.7%                           98.7%
   Utilization                 54.4%                           56.1%
   Cell area                   1,496,986 um2                   1,557,530 um2
   Wire                        7.38 m                          7.91 m
   Power                       206.7 mW                        196.8 mW
   Static IR drop              0.329% (5.26 mV)                0.265% (4.24 mV)
   Pair cycles x N             25,419.6                        25,406.4
   ==========================  ==============================  ==============================

2. The project's own checks
---------------------------

The acceptance report, on sign-off's parasitics, fails on insertion (35
sinks under 3.5 ns and 1,601 over 4.0 ns at ss), skew (0.711 ns at ss,
0.293 ns at ff) and utilization (56.1%), which stand in signoff/pending,
and passes the enable slack (setup 4.714 ns, hold 1.264 ns), the new item
``direct`` (each of the four regional gates' GATE nets is driven by its
gate_enable_q register's Q and held) and the gating share (98.7%). Its
failing case fails on insertion, skew, direct and utilization, as it must.
The scan trace and the shift simulation pass on the eight chains (2,403
and 2,404 cells) in four and two states, and the broken-chain and ungated
cases fail. The four-state simulation passes. The router's antenna check
finds no fault on the final routes and 308 in its failing case. The tap
check's failing case fails (215 of 444 taps over a budget of four), and the
enable check's failing case fails on the buffer inserted before the capture
gate. The views (GDS, LEF, Liberty at ss, tt and ff for both modes,
netlists, SPEF and SDC) were built from this database, and their LEF, SDC
and Liberty checks pass while each failing case fails. ``make signoff``
ends with status 1.

3. Acceptance by region
-----------------------

The following table gives the acceptance report's insertion delay at ss
(ns), on sign-off's parasitics.

.. table:: Insertion delay at ss by region (run 75)

   ==========  ======  ======  =====  =====  =====  =====  =====
   Region      Flops   Macros  Min    Max    Mean   Below  Above
   ==========  ======  ======  =====  =====  =====  =====  =====
   capture     2,499   8       3.606  4.154  3.957  0      881
   solve       7,462   6       3.464  4.154  3.817  31     543
   filter      7,744   8       3.481  4.095  3.807  4      97
   output      202     0       3.767  3.903  3.858  0      0
   always_on   241     0       3.724  4.175  3.991  0      80
   ==========  ======  ======  =====  =====  =====  =====  =====

The clock plan and its balance were made for release 1.3's netlist (solve
6,329 and filter 8,391 sinks at N = 6); at N = 4 the solve holds 7,462
sinks and the filter 7,744, and the plan was not made again for them. The
earliest sinks are the solve's window registers (3.464 ns) and the latest
the APB table-load registers on the always-on branch (4.175 ns), so the
skew at ss rose from 0.573 to 0.711 ns. Re-balancing the plan for N = 4 is
open.

The following table gives the report's insertion delay at ss and ff with
the skew of each region (ns).

.. table:: Insertion delay at ss and ff by region (run 75)

   ==========  ======  ================  =====  ================  =====
   Region      Sinks   ss                Skew   ff                Skew
   ==========  ======  ================  =====  ================  =====
   capture     2,507   3.606 to 4.154    0.548  1.334 to 1.552    0.218
   solve       7,468   3.464 to 4.154    0.690  1.291 to 1.575    0.284
   filter      7,752   3.481 to 4.095    0.614  1.306 to 1.560    0.253
   output      202     3.767 to 3.903    0.136  1.401 to 1.449    0.048
   always_on   241     3.724 to 4.175    0.451  1.423 to 1.584    0.161
   all         18,170  3.464 to 4.175    0.711  1.291 to 1.584    0.293
   ==========  ======  ================  =====  ================  =====

Sign-off's own timing puts the mean of the 18,149 clk_core sinks that it
counts at 3.836 ns at ss and 1.450 ns at ff, counting the constraints'
driving cell, against 3.860 and 1.457 ns over 17,640 sinks in run 73. The
earliest and latest paths of run 75 were not traced stage by stage.

4. What was not run
-------------------

``signoff run --release`` was not run, since the verdict is FAIL and no
release is made. The flat timing of the views' own extraction was run by
``make views_check`` as before; its figures are in the integration notes.
