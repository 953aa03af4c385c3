.. -----------------------------------------------------------------------------
.. r67_make_signoff.rst : make signoff after the fixes of runs 63 and 65 (runs 66 and 67)
.. -----------------------------------------------------------------------------

Runs 66 and 67: make signoff from clean clones
==============================================

Both runs are ``make signoff`` from a clean clone of main, with an empty
HOME, four threads a layout stage, on this machine, with other runs beside
them. Run 66 (commit 449bbc1) has the flow of run 64 (commit ea7798b: the
strips as soft blockages, synthesis with the tree's latency, port budgets
read on the wires, the registered APB word select and port handshake
register) and the pending rows brought to run 64. Run 67 (commit 1a7bb7f)
adds the slew ECO of run 65 (flow/slew_eco.tcl) and the router's antenna
check as the stand-in for sign-off's on the net of the antenna row, which
became a ``tool:`` row (runs/r65_finish_trials.rst).

1. Verdicts
-----------

.. table:: Whole sign-off runs

   ==========================  ==============================  ==============================
   Item                        Run 66 (449bbc1)                Run 67 (1a7bb7f)
   ==========================  ==============================  ==============================
   Verdict                     SIGNOFF OPEN, 28 passed         SIGNOFF FAIL, 27 passed
   Open                        antenna, electrical             failed clocks; open antenna, electrical
   Setup at ss, worst          +0.0636 ns                      +0.0406 ns
   Hold, worst                 +0.1055 ns                      +0.1092 ns
   Slew over 0.5 ns            169 at ss, 2 at tt, 0 at ff     50 at ss, 1 at tt, 0 at ff
   Antenna (sign-off's check)  net181629, 3,061 against 400    net181629, 3,061 against 400
   Router's antenna check      not run (target added later)    no fault; failing case 314 nets
   Cells, synthesized          93,155                          93,155
   Cell area                   1,491,340 um2                   1,492,028 um2
   Wire                        7.41 m                          7.42 m
   Power                       207.6 mW                        207.6 mW
   Time                        75.5 min                        85.8 min
   ==========================  ==============================  ==============================

Both runs passed every other check of sign-off: lock, rebuilt, design,
bench (17 items: twelve runs), size, coverage, grid, structure, macros,
placement, crossings, equiv, parasitics, mutants, slack (48 items),
corners, gatesim, power, ir, exceptions, constrained, sdc, routing, rtl,
lvs, drc and goals; frozen, levels, faults and record had nothing to
judge. Run 66 passed clocks (16 items). Run 67 failed it:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 996 s
           fail slew/func/tt_025C_1v80: 151.66 ps (at most 150), u_apb.u_bus.request_wdata[3]$_DFFE_PP_/CLK; 1 of 18717 pins over
           fail slew/shift/tt_025C_1v80: 151.66 ps (at most 150), u_apb.u_bus.request_wdata[3]$_DFFE_PP_/CLK; 1 of 18717 pins over
   SIGNOFF FAIL xpic (not signed off): 27 passed; failed: clocks; open: antenna, electrical

The slew ECO of the finish stage grew 22 APB request registers from
sedfxtp_1 to sedfxtp_4, and their larger clock pins load the pclk leaf.
Continuous integration at the same commit passed, since its routed
sign-off left the clocks group out. A buffer behind each register in place
of the larger register (commit 8544dba) was tried in continuous integration
on a clean clone (``make signoff`` of the same commit was stopped once
that showed): the buffers found no room beside the registers, drove the
detour at 1.09 ns, and sign-off's routed checks read setup -0.0004 ns at
the correlator's worst path (u_solve.u_corr.response_k_q[3] to
hold_im_q[79]) and 76 pins over the slew limit at ss and 13 at tt. It was
taken back (commit 5a8ff33), and the clock pin is a listed miss with that
attempt. The clocks group is now part of ``make signoff_routed`` and
continuous integration.

Run 67's figures, written by its ``--record``, are in runs/r67_signoff.csv;
runs/signoff.csv keeps release 1.0's.

2. The project's own checks
---------------------------

.. table:: Own checks of make signoff

   ==========================  ==============================  ==============================
   Check                       Run 66                          Run 67
   ==========================  ==============================  ==============================
   Acceptance report           FAIL: insertion, skew,          FAIL: insertion, skew, utilization
                               utilization
   Acceptance failing case     fails as it must                fails as it must
   Scan trace and shift        PASS, 8 chains of 2,339 and     PASS, the same chains; broken chain fails
                               2,340 cells, four and two
                               states; broken chain fails
   Four-state simulation       PASS                            PASS
   Views and their checks      PASS (LEF, SDC, Liberty within  PASS (LEF, SDC, Liberty within +0.025 and -0.05 ns); each failing case fails
                               +0.025 and -0.05 ns); each
                               failing case fails
   Router's antenna check      not part of the run             no fault; failing case 314 nets
   ==========================  ==============================  ==============================

The acceptance report's figures at ss:

.. table:: clk_core insertion and skew at ss (acceptance report)

   ==========  ===========================  ===========================
   Item        Run 66                       Run 67
   ==========  ===========================  ===========================
   Insertion   3.605 to 4.810 ns, mean      3.604 to 4.815 ns, mean 3.967 ns, 5,430 of 17,661 sinks over 4.0 ns
               3.966 ns, 5,327 of 17,661
               sinks over 4.0 ns
   Skew        1.205 ns (filter region)     1.210 ns (filter region), 0.430 ns at ff
   ==========  ===========================  ===========================

3. Utilization, third attempt
-----------------------------

The outline narrowed to 55% (run 59, commit fe610a3) was built again on
the repaired flow, beside the square, from the same netlist, and judged at
global routing. The narrowed outline is the floorplan script of commit
fe610a3 with the read-data strips soft-blocked as in commit ff4d743; the
square is the flow of run 67. Both ran to the routing stage's global
routing with the netlist of runs 66 and 67.

.. table:: Narrowed outline against the square

   ==========================  ====================  ====================
   Item                        Square                Narrowed
   ==========================  ====================  ====================
   Outline                     2,585.2 x 2,585.2 um  2,572.32 x 2,585.2 um
   Utilization, estimate       53.7%                 55.0%
   Clock stage, repaired nets  775                   745
   Clock stage, WNS            +0.374 ns             +0.129 ns
   Global route, wire          9.75 m                10.00 m
   Global route, overflow      3,042                 13,752
   Global route, WNS (TNS)     -0.143 ns (-0.99)     -1.241 ns (-51.1)
   After the repair            +0.073 ns             -1.685 ns (-27.7)
   ==========================  ====================  ====================

The narrowed outline is worse in every figure of global routing, so the
2,585.2 um square stays and utilization stays a listed miss
(signoff/pending).
