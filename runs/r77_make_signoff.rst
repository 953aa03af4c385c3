.. -----------------------------------------------------------------------------
.. r77_make_signoff.rst : make signoff with the faster solve and filter (run 77)
.. -----------------------------------------------------------------------------

Run 77: make signoff of commit 5494615
======================================

Run 77 is ``make signoff`` in a clone of main with an empty HOME and four
threads a layout stage. It holds the solve with the reciprocal square root in
eight cycles and the back substitution on both ports from three lanes on,
the filter windows' read at the step boundary, synthesis at high effort and
the new closure and final stages. The clone was made at commit 85a46e4 and
ran synthesis through the finish stage there. Its closure stage was stopped
twice and run again with the script of commit e7f52c6 (runs/r77_closure_trials.rst),
and its final stage once more at commit 5494615, whose change to the final
stage mends an antenna fault. Every file that a stage reads is the same at
commit 5494615 as in the run, so that commit rebuilds the same database.
Continuous integration of commit f68fe5f, whose stage inputs are the same,
ran beside the run's last part from a clean clone: 24 passed, 0 failed, 58.1
minutes, and its closure stage read the same figures as the run's. The last ``make signoff`` took
about 70 minutes from the final stage on (sign-off about 63, of which DRC 61); the
stages before took synthesis 6.5 minutes, placement 1.2, clock tree 3.0,
routing 6.3, ECO 11.8, finish 2.8 and closure 5.7. Its figures are in
runs/r77_signoff.csv (the run's runs/signoff.csv) and its routed picture is
runs/r77_routed.png.

1. Verdict
----------

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 697 s
         fail slew/func/ss_100C_1v60: 81 pins over; worst rebuffer228517/A 1.329 ns (at most 0.5)
         fail slew/func/tt_025C_1v80: 10 pins over; worst rebuffer228517/A 0.77 ns (at most 0.5)
         fail slew/func/ff_n40C_1v95: 2 pins over; worst rebuffer228517/A 0.5162 ns (at most 0.5)
         (the same in the shift mode)
   OPEN  slack        47 of 48 items passed, 698 s
         fail setup/func/ss_100C_1v60: -0.63168 ns (at least 0), u_solve.u_corr.response_k_q[1]$_DFFE_PP_/Q
              to u_solve.u_corr.hold_re_q[39]$_DFFE_PP_/D; 156 of 50777 endpoints miss, by 17.98 ns in all
   FAIL  clocks       14 of 16 items passed, 1180 s
         fail slew/func/tt_025C_1v80: 154.83 ps (at most 150), u_filter.u_reader_v.bank_addr[22]$_DFFE_PP_/CLK;
              8 of 19234 pins over (the same in the shift mode)
   PASS  drc          3 of 3 items passed, 3674 s
   SIGNOFF FAIL xpic (not signed off): 27 passed; failed: clocks, electrical; open: slack;
         not applicable: frozen, levels, faults, record

Every other check passed: lock, rebuilt, design, bench, size, coverage,
grid, structure, macros, antenna, placement, crossings, equiv, parasitics,
corners, gatesim, mutants, power, exceptions, constrained, sdc, routing,
ir, rtl, lvs, drc and goals. The misses stand in signoff/pending.

.. table:: Run 77 against run 75

   ==========================  ==============================  ==============================
   Item                        Run 75 (3560359)                Run 77 (5494615)
   ==========================  ==============================  ==============================
   Verdict                     SIGNOFF FAIL, 28 passed         SIGNOFF FAIL, 27 passed
   Synthesized cells           95,836                          96,499
   Setup at ss, worst          -0.012 ns (1 end)               -0.632 ns (156 ends)
   Hold, worst                 +0.063 ns (shift, ff)           +0.081 ns
   Slew over 0.5 ns            13 pins at ss                   81 at ss, 10 at tt, 2 at ff
   Clock pin slew at tt        125.7 ps                        154.8 ps (8 pins over 150)
   clk_core insertion at ss    3.464 to 4.175 ns               3.693 to 4.332 ns
   mean, over 4.0, under 3.5   3.835 ns, 1,601, 35             4.030 ns, 9,938, 0
   clk_core skew, ss / ff      0.711 / 0.293 ns                0.639 / 0.285 ns
   Enable slack, setup / hold  4.714 / 1.264 ns                4.525 / 1.316 ns
   Gated clk_core flops        98.7%                           98.7%
   Utilization                 56.1%                           55.8%
   Cell area                   1,557,530 um2                   1,551,290 um2
   Wire                        7.91 m                          8.22 m
   Power                       196.8 mW                        199.0 mW
   Static IR drop              0.265% (4.24 mV)                0.26% (4.15 mV VDD, 4.20 mV VSS)
   Pair cycles x N             25,406.4                        25,406
   ==========================  ==============================  ==============================

2. Cause of the misses
----------------------

The finish stage of this netlist ended far from sign-off, as the closure
stage read on sign-off's parasitics: -0.661 ns of setup, 85 pins over the
slew limit and a clk_core spread of 0.852 ns with the constraints' derates.
The ECO stage had ended with its own extraction under 0.3 ns of setup slack
on about 30,000 cells and marked them setup-critical, and the finish stage's
slew passes leave marked drivers alone. The late paths are the UW
correlator's accumulators (u_solve.u_corr), the capture FIFO's read and the
aligner's overrun counter, none of which the RTL changes of this run touch;
run 75's routes read -0.117 ns at the start of its ECO stage by the same
reading, and this netlist's -0.536 ns.

The closure stage resized 21 clock tree cells, which took the spread to
0.604 ns with derates by its own reading, gave 11 slew drivers a larger
cell or a buffer, and sized 4 cells on setup paths; no further change found
room in the rows round the late cells without moving neighbours, and the
trials that let neighbours move lost more on the new routes than they
gained (runs/r77_closure_trials.rst). The acceptance report reads a skew of
0.639 ns at ss: the earliest sinks are the read clocks (clk1) of three
sample banks at 3.693 to 3.741 ns, which the stage's trace of the tree
passes over, since it takes every clk1 pin for the tied one of ls0 and ls1.
Eight register clock pins read over 150 ps at tt (worst 154.83 ps); the
stage holds a leaf driver that it resizes to 0.28 ns at ss on its clock pins
or to their old slew, and whether these pins hang on resized leaves was not
traced.

3. The project's own checks
---------------------------

The acceptance report fails on insertion (3.693 to 4.332 ns at ss, mean
4.030 ns, 9,938 of 18,177 sinks over 4.0 ns and none under 3.5 ns; 1.375 to
1.660 ns at ff), skew (0.639 ns at ss, 0.285 ns at ff) and utilization
(55.8%), and passes the enable slack (setup 4.525 ns, hold 1.316 ns), the
direct drive of the four regional gates and the gating share (98.7%). Its
failing case fails on insertion, skew, direct and utilization. The scan
trace and the shift simulation pass on the eight chains of 2,404 cells in
four and two states, and the broken-chain and ungated cases fail. The tap
check's failing case fails (225 of 448 taps over a budget of four), and the
enable check's failing case fails on the buffer before the capture gate.
The four-state simulation passes. The router's antenna check finds no fault
on the final routes and 288 in its failing case. The views (GDS, LEF,
Liberty at ss, tt and ff for both modes, netlists, SPEF and SDC) were built
from this database, and their LEF, SDC and Liberty checks pass (the six
models within +0.025 ns and -0.05 ns of flat timing in the functional mode)
while each failing case fails. ``make signoff`` ends with status 1 after
72 minutes.

4. Not run or not checked
-------------------------

The closure stage's form was not run on its own before this run; the
trace's gap at the banks' read clocks was found in this run's acceptance
report and is not mended in its script. No trial was repeated.
