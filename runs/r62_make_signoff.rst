.. -----------------------------------------------------------------------------
.. r62_make_signoff.rst : whole sign-off of commit f6762d0
.. -----------------------------------------------------------------------------

Run 62: make signoff at commit f6762d0
======================================

Run 62 is ``make signoff`` from a clean clone of commit f6762d0 beside the
locked limits, with four threads a layout stage and other layout runs on the
machine. It carries the APB crossing that ends on a register, the planned
reset trees and the scan control leaves held to 20 loads, synthesis that
gates clk_core only and counts sign-off's derate, the delay cells without
loads removed from the clock tree, and the acceptance report that names its
commit without the sign-off record (runs/r58_control_trees.rst,
runs/r61_flow_changes.rst).

1. Sign-off
-----------

The run ended SIGNOFF FAIL with 26 checks passed. The following lines are
taken from its summary.

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
         fail pending/nets: nothing fails under the pending row xpic:antenna:nets: remove the row
   FAIL  slack        45 of 48 items passed
         fail output_setup/func/ss_100C_1v60: -0.062243 ns, u_output.main_full$_DFFE_PP0P_/Q to sym_v_valid
         fail hold/shift/ff_n40C_1v95: -0.005899 ns, u_capture.u_fifo_h.read_gray_q[1] to
              u_capture.u_fifo_h.g_sync[1].u_read_gray.stage1_q
         fail setup/func/ss_100C_1v60: -0.92464 ns, u_filter.u_reader_v.index_q[0] to
              u_filter.u_reader_v.bank_addr[12]; 1008 of 48944 endpoints miss, by 241 ns in all
   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 939 pins over; worst antbuf274503/A 2.382 ns (at most 0.5)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 707.2 ps (at most 150), u_apb.u_bus.apb_rdata[25]$_DFFE_PP0P_/CLK;
              320 of 18693 pins over
   PASS  drc, lvs, routing, equiv, rtl, gatesim, mutants, coverage, crossings, power, ir, ...
   SIGNOFF FAIL xpic (not signed off): 26 passed; failed: antenna, slack; open: clocks, electrical

The antenna check found no net over the rule; it failed only because
signoff/pending still listed run 56's net, and the row is now removed. The
APB crossing paths that bound run 56 pass with +3.9 ns. The worst setup
paths are the filter's V bank address (-0.925 ns), the APB read select, now
within clk_core (word_q to response_data[15], -0.778 ns), and the solve's
chol_wdata0 (-0.752 ns). Power was 207.81 mW, the synthesized netlist 91,573
cells.

2. Project's own checks
-----------------------

The acceptance report measured every item this time, with the commit named
as f6762d0. The following table gives its judgement.

.. table:: Acceptance report of run 62

   ===========  ==================================  ===================================  ======
   Item         Target                              Measured                             Result
   ===========  ==================================  ===================================  ======
   insertion    3.5 to 4.0 ns at ss                 3.727 to 4.819 ns, mean 4.101 ns,     FAIL
                                                    14,473 sinks over 4.0 ns
   skew         at most 0.6 ns, ss and ff           1.092 ns at ss, 0.362 ns at ff        FAIL
   enable       not negative, both modes, ss, ff    setup 4.747 ns, hold 1.258 ns         PASS
   gated        at least 85% of clk_core flops      98.8%                                 PASS
   utilization  55%                                 54.3%                                 FAIL
   ===========  ==================================  ===================================  ======

The acceptance report's failing case failed as it must. The scan shift
simulation passed on eight chains in four and two states, and its two
failing cases failed. The four-state simulation passed. The hand-off views
were built; their LEF and SDC checks passed and the Liberty check failed at
five port arcs. At four of them the timing model gives more hold slack than
flat timing by over 0.025 ns (apb_wdata[4] at ss by 0.045 ns), and at the
fifth 0.050 ns less setup slack, just over the 0.05 ns of pessimism allowed
(apb_wdata[4] at ss). ``make signoff`` stopped there and the views' failing
cases were not run.
The whole run took 90 minutes.

3. Comparison with release 1.0
------------------------------

The following table compares run 62 with run 56 (commit 950e09c).

.. table:: Runs 56 and 62

   ==============================  ====================  ====================
   Item                            Run 56                Run 62
   ==============================  ====================  ====================
   setup at ss (ns)                -0.181, 17 ends       -0.925, 1,008 ends
   slew pins over 0.5 ns at ss     51                    939
   clock pins over 150 ps at tt    8                     320
   antenna nets                    1                     0
   clk_core sinks at ss (ns)       3.559 to 4.326 [1]_   3.727 to 4.819
   skew at ss (ns)                 0.767 [1]_            1.092
   utilization                     53.8%                 54.3%
   ==============================  ====================  ====================

.. [1] by a probe of sign-off's SPEF; the acceptance report measured nothing.

Run 62 is worse than release 1.0 in setup, slew and the clock figures. The
build of the same commit in the main checkout (run 61, build A) showed the
cause that is known so far: the clock stage's design repair buffered about
10,000 nets on this netlist against about 900 on run 56's, and the routes
needed 16% more wire. Release 1.0 therefore stays the block's release.

runs/r62_routed.png is the picture of run 62's final database
(``make picture_routed`` in the clone), and runs/r62_signoff.csv is the
run's figures as its ``--record`` wrote them; runs/signoff.csv stays that of
run 56, which backs release 1.0.
