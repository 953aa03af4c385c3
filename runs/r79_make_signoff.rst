.. -----------------------------------------------------------------------------
.. r79_make_signoff.rst : make signoff with the correlator register (run 79)
.. -----------------------------------------------------------------------------

Run 79: make signoff of commit a28f571
======================================

Run 79 is ``make signoff`` in a clone of main at commit a28f571 with an
empty HOME and four threads a layout stage. It holds the correlator's
symbol register (commit 1aa7de6), synthesis at high effort, the ECO stage's
marks on sign-off's parasitics, slew repairs that grow a cell over its own
place with only neighbours of 1 ns of setup slack giving way and that set
new buffers into free gaps, and the closure stage's trace of every memory
clock pin and its clock leaves of every tree (runs/r79_trials.rst). The
clone's build folder began with synthesis, placement, the clock stage and
routing copied from trial R1, whose stage inputs are those of commit
a28f571, so that ``make`` started at the ECO stage; the clone ran the ECO
stage and every later one itself. Its closure stage read the same figures
as trial R1c, run by hand from R1's finish database with the same scripts.
Trial R1 took synthesis 10.2 minutes, placement 2.2, clock tree 3.5 and
routing 3.3; the clone took ECO 21.8 (with continuous integration beside it),
finish 3.9, closure 7.2 and final 0.6 minutes, and the whole ``make signoff``
112.9 minutes, of which sign-off and the project's checks took about 76
(DRC 69).
Its figures are in runs/r79_signoff.csv (the run's runs/signoff.csv) and its
routed picture is runs/r79_routed.png.

1. Verdict
----------

.. code-block:: text

   FAIL  electrical   15 of 21 items passed, 920 s
         fail slew/func/ss_100C_1v60: 52 pins over; worst load_slew195279/A 1.008 ns (at most 0.5),
              slew_buffer263267/X 0.9139 ns (at most 0.5)
         fail slew/func/tt_025C_1v80: 2 pins over; worst load_slew195279/A 0.6144 ns (at most 0.5)
         (the same in the shift mode)
         fail pending/slew/func/ff_n40C_1v95: nothing fails under the pending row ...: remove the row
         (the same in the shift mode)
   FAIL  slack        48 of 49 items passed, 920 s
         fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
   FAIL  clocks       16 of 18 items passed, 1605 s
         fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row ...: remove the row
         (the same in the shift mode)
   PASS  drc          3 of 3 items passed, 4131 s
   SIGNOFF FAIL xpic (not signed off): 27 passed; failed: slack, clocks, electrical;
         not applicable: frozen, levels, faults, record

The slack and clocks items, and the ff rows of the electrical item, failed
only on rows of the run's signoff/pending, the file of commit a28f571, under
which nothing failed any more: setup is met at +0.17815 ns at ss
(``u_aligner.u_engine.state_q[2]`` to ``sel_id_q[2]``), hold at +0.092674 ns
at ff, and the clock pins at 137.96 ps at tt
(``u_capture.u_fifo_v.g_sync[3].u_read_gray.stage2_q``). Commit 3af76d7
removes those rows; continuous integration at that commit, from a clean
clone, built the same layout (its closure stage read the same figures) and
its routed sign-off groups passed with the electrical rows open. Every other
check passed: lock, rebuilt, design, bench, size, coverage, grid, structure,
macros, antenna, placement, crossings, equiv, parasitics, corners, gatesim,
mutants, power, exceptions, constrained, sdc, routing, rtl, lvs, drc and
goals.

.. table:: Run 79 against run 77

   ==========================  ==============================  ==============================
   Item                        Run 77 (5494615)                Run 79 (a28f571)
   ==========================  ==============================  ==============================
   Verdict                     SIGNOFF FAIL, 27 passed         SIGNOFF FAIL, 27 passed
   Synthesized cells           96,499                          95,544
   Setup at ss, worst          -0.632 ns (156 ends)            +0.178 ns
   Hold, worst                 +0.081 ns                       +0.092 ns (ff)
   Slew over 0.5 ns            81 at ss, 10 at tt, 2 at ff     52 at ss, 2 at tt
   Clock pin slew at tt        154.8 ps (8 pins over 150)      137.96 ps
   Enable slack, setup / hold  4.525 / 1.316 ns                4.697 / 1.299 ns
   clk_core insertion at ss    3.693 to 4.332 ns               3.662 to 4.307 ns
   mean, over 4.0, under 3.5   4.030 ns, 9,938, 0              3.999 ns, 7,552, 0
   clk_core skew, ss / ff      0.639 / 0.285 ns                0.646 / 0.280 ns
   Gated clk_core flops        98.7%                           98.7%
   Utilization                 55.8%                           55.5%
   Cell area                   1,551,290 um2                   1,558,420 um2
   Wire                        8.22 m                          8.01 m
   Global route overflow       11,387                          9,718
   Power                       199.0 mW                        199 mW
   Static IR drop              0.26% (4.15 mV VDD, 4.20 VSS)   0.27% (4.16 mV VDD, 4.26 VSS)
   ==========================  ==============================  ==============================

2. What changed and what it gained
----------------------------------

On sign-off's parasitics the routed database of this netlist read
+0.132 ns and 139 pins over the slew limit, the ECO stage's +0.2035 ns, the
finish stage's +0.207 ns with 49 pins over, and the closure stage ended at
+0.207 ns with 37 pins over before routing its changes; sign-off read
+0.178 ns on the final routes. Run 77 had read -0.303, -0.574 and -0.661 ns
at the same points. The gain has two parts: the correlator's 128 late ends
are gone with the symbol register, and the ECO and finish stages no longer
move cells far (section 1 of runs/r79_trials.rst).

The closure stage grew four clock leaf drivers for their clock pins (one of
them on the pclk tree); two taps that feed local clock gates have no larger
size and stay at 0.253 and 0.277 ns at ss on the gates' clock pins. It
resized 13 clk_core tree cells, which took the spread of the sinks with the
constraints' derates from 0.774 to 0.624 ns by its own reading; the balance
ended at the solve's window registers on both sides. In its two slew
passes 21 drivers got a larger cell or a buffer and 26 tries found no room.
The legalization of the six grown tree cells moved 223 cells, of 454 with
1 ns of setup slack that were free to give way.

3. The project's own checks
---------------------------

The acceptance report fails on insertion (3.662 to 4.307 ns at ss, mean
3.999 ns, 7,552 of 18,179 sinks over 4.0 ns and none under 3.5 ns; 1.355 to
1.635 ns at ff), skew (0.646 ns at ss, 0.280 ns at ff) and utilization
(55.5%), and passes the enable slack (setup 4.697 ns, hold 1.299 ns), the
direct drive of the four regional gates and the gating share (98.7%). Its
earliest sinks are two filter registers at 3.662 ns and its latest a solve
lane's accumulators at 4.307 ns; the closure stage, which balances on
arrivals with the constraints' late derate, had read neither as its
extreme. Its failing case fails on insertion, skew, direct and utilization.
The scan trace and the shift simulation pass on the eight chains (two of
2,405 cells and six of 2,404) in four and two states, and the broken-chain
and ungated cases fail. The four-state simulation passes. The router's
antenna check finds no fault on the final routes and 326 in its failing
case. The tap check's failing case fails (226 of 457 taps over a budget of
four), and the enable check's failing case fails on the buffer before the
capture gate. The views were built from this database, and their LEF, SDC
and Liberty checks pass (the six models within +0.025 ns and -0.05 ns of
flat timing in the functional mode) while each failing case fails.
``make signoff`` ends with status 1.

4. Not run or not checked
-------------------------

No stage was run twice with the same inputs in this session other than the
closure stage (trial R1c and this run, the same figures). The remaining
slew drivers were not repaired by an ECO on the routed database.
