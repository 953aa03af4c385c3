.. -----------------------------------------------------------------------------
.. r47_make_signoff.rst : planned clock tree and the first make signoff
.. -----------------------------------------------------------------------------

Run 47: planned clk_core tree, first make signoff
=================================================

Run 47 is ``make signoff`` from a clean clone at commit db051a2, with an
empty HOME, in 3,673 s (flow, whole sign-off run, acceptance report and its
failing case, scan shift simulation, four-state simulation, hand-off views
and their checks).

1. Cause and change
-------------------

The tree builder's trees of run 42 wandered between the memory columns, with
paths of 5 to 18 cells, and its placement estimates read the clock 0.2 to
0.4 ns early against sign-off's extraction. The clock stage now builds the
tree itself: a trunk of four inverters to the regional gates in the middle of
the core, then below each gate a root inverter and seven levels of inverters
that split the leaf drivers in two along the memory channels, and one leaf
driver per sink (a local gate, copied where its registers lie over 100 um
apart, or a leaf buffer for up to 12 sinks). Last-level nets and leaf
drivers are balanced to the window with delay cells and by feeding late ones
from nearer nets of their own tree. met3 and met4 capacitance is scaled by
1.34 for clock estimates (``make clock_calibration``: on run 46's tree the
mean error against sign-off's SPEF is 22 ps, spread 52 ps). Runs 44 and 46
were earlier versions (sink slew at tt over 150 ps at 3,499 pins on run 46).

2. Results
----------

The following table compares run 42 and run 47 (sign-off SPEF).

.. table:: Runs 42 and 47

   ==============================  ======================  ======================
   Item                            Run 42 (8b084b4)        Run 47 (db051a2)
   ==============================  ======================  ======================
   insertion at ss                 3.887 to 4.941 ns       3.693 to 4.291 ns
   mean insertion at ss            4.280 ns                3.935 ns
   skew at ss / ff                 1.054 / 0.340 ns        0.598 / 0.199 ns
   slack check                     FAIL (shift hold)       PASS, 48 of 48
   hold, worst                     -0.307 ns               +0.0996 ns
   clock pins over 150 ps at tt    25                      72 (178.4 ps)
   slew over 0.5 ns at ss          108 pins                127 pins (0.84 ns)
   antenna                         6 nets                  PASS
   power                           188.5 mW                206.5 mW
   ==============================  ======================  ======================

.. code-block:: text

   FAIL  rebuilt   no build/flow/macro_pins.toml (make signoff did not build it; fixed after)
   OPEN  electrical, clocks (signoff/pending)
   FAIL  record    figures differ from run 42's row (hold, power, cell area)
   PASS  DRC, LVS, routing, slack, antenna, equiv, rtl, crossings, gatesim,
         mutants, coverage, power, ir, goals and 12 more (26 passed)
   SIGNOFF FAIL xpic (not signed off)
   ACCEPTANCE FAIL insertion utilization (skew 0.598 ns, enable and gated pass)

4,721 of 17,594 sinks come later than 4.0 ns, most in the solve and filter
regions, in the rows between the memories that the tree reaches only round
them. The record check was not rewritten from this run, and the run did not
include the later fix of the rebuilt item.
