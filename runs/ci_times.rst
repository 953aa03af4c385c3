.. -----------------------------------------------------------------------------
.. ci_times.rst : durations of continuous integration and make signoff
.. -----------------------------------------------------------------------------

Durations of continuous integration and make signoff
====================================================

Every duration below was measured on this machine from a clean clone.

1. Continuous integration
-------------------------

Continuous integration runs ``make ci`` through .ci/run, with an empty HOME.
The following table gives its duration at each commit where it was timed,
and what else ran on the machine.

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - Commit
     - Minutes
     - Steps
     - Beside it
   * - e95fd95
     - 46
     - 20 passed
     - not recorded
   * - 07842e9
     - 30.4
     - 19 of 20 passed; the routed sign-off step failed on stale rows of
       signoff/pending
     - not recorded
   * - 49c7e06
     - 37.2
     - not recorded
     - nothing else running
   * - f598787
     - 31.3
     - not recorded
     - run 69's ``make signoff``
   * - 2135c0f
     - 29.1
     - 22 passed, 0 failed; the lock check passed beside the locked limits
     - nothing else running
   * - e5b41bc
     - 19.7
     - 22 passed, 0 failed; the lock check passed
     - run 71's ``make signoff``
   * - fb9a6f4
     - 18.6
     - 22 passed, 0 failed
     - nothing else running
   * - 967774e
     - 19.7
     - 23 passed, 0 failed (the tap check's failing case added)
     - run 73's ``make signoff``
   * - 4dc06b9
     - 19.9
     - 23 passed, 0 failed
     - timing sessions of the integration notes beside it
   * - 3560359
     - 40.5
     - 24 passed, 0 failed (the enable check's failing case added); the
       ECO and finish step took 17.0 minutes at N = 4
     - run 75's ``make signoff`` and a documentation session
   * - 9fec1b0
     - 43.5
     - 24 passed, 0 failed
     - nothing else running
   * - f68fe5f
     - 58.1
     - 24 passed, 0 failed; synthesis at high effort took 7.8 minutes, and
       the ECO, finish, closure and final step 21.2 minutes; the units step
       runs the testbench at N = 6, 8 and 12 too
     - the sign-off and project checks of run 77
   * - 3af76d7
     - 77.9
     - 23 of 24 passed; the equivalence proof's failing case found its
       broken netlist equal, since the gate it broke was a hold buffer into
       a scan data pin (mended at commit f75251d, whose failing case then
       failed as it must on the same netlist)
     - ``make signoff`` of run 79 (DRC and LVS) beside it; the ECO stage
       took 39.8 minutes under that load

2. Steps at commit 2135c0f
--------------------------

The flow's stages run one after another, and the checks of the placed
design and the unit benches run beside the clock and routing stages. The
checks of the routed design then run side by side. Each check and its
failing case share a folder and run one after the other. The sign-off groups
with mutants run beside the whole. The following table gives each step's
time at commit 2135c0f.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Step
     - Runs
     - Seconds
   * - synthesis
     - in sequence
     - 19
   * - placement
     - in sequence
     - 42
   * - clock stage with the shift-mode hold stage
     - in sequence
     - 261
   * - routing
     - in sequence
     - 174
   * - routed repair with the slew ECO and finish
     - in sequence
     - 620
   * - placed timing
     - beside the clock and routing stages
     - 5
   * - global route
     - beside the clock and routing stages
     - 52
   * - floorplan check
     - beside the clock and routing stages
     - 68
   * - early sign-off
     - beside the clock and routing stages
     - 94
   * - picture
     - beside the clock and routing stages
     - 4
   * - unit benches
     - beside the clock and routing stages
     - 168
   * - GDS
     - side by side after the routed design
     - 140
   * - routed sign-off
     - side by side after the routed design
     - 630
   * - equivalence, then its failing case
     - side by side after the routed design
     - 33, 181
   * - scan shift, then its failing case
     - side by side after the routed design
     - 13, 28
   * - antenna check, then its failing case
     - side by side after the routed design
     - 2, 2

Against commit 49c7e06 the routed repair and finish took 322 s less, since
the ECO and the finish stage's rounds place fewer cells, and the failing
cases no longer wait for the routed sign-off.

3. make signoff
---------------

``make signoff`` rebuilds from a clean checkout to the GDS and runs the whole
sign-off and the project's own checks, with four threads a layout stage. The
following table gives its duration in each run where it was timed.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Run
     - Commit
     - Minutes
     - Notes
   * - 56
     - 950e09c
     - 64
     - the whole sign-off run took 44 minutes
   * - 62
     - f6762d0
     - 90
     - other layout runs on the machine
   * - 66
     - 449bbc1
     - 75.5
     - other layout runs on the machine
   * - 67
     - 1a7bb7f
     - 85.8
     - other runs beside it
   * - 69
     - f598787
     - 68.2
     - continuous integration beside it for its first 31 minutes
   * - 71
     - e5b41bc
     - 49.3
     - continuous integration beside it for its first 20 minutes; the whole
       sign-off run took about 34 minutes
   * - 73
     - 967774e
     - 51.0
     - continuous integration beside it for its first 20 minutes; the whole
       sign-off run took about 36 minutes
   * - 77
     - 5494615
     - about 110
     - one clone across commits 85a46e4 to 5494615 (runs/r77_make_signoff.rst);
       the stages took synthesis through finish 32 minutes, closure 6, and 72
       from the final stage on (the whole sign-off run about 63); the clone's
       wall time was longer, with stops and closure trials beside it

   * - 79
     - a28f571
     - 112.9
     - one clone whose build began at the routed database of trial R1, with
       the same stage inputs (runs/r79_make_signoff.rst); it ran the ECO
       stage 21.8 minutes, finish 3.9, closure 7.2, final 0.6, and sign-off
       with the project's checks about 76 (DRC 69), with continuous
       integration beside it

``signoff run --release`` on run 71's clone took 33.4 minutes (release 1.2), and on run
73's clone 36.2 minutes (release 1.3).
