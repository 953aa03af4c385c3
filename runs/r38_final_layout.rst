.. -----------------------------------------------------------------------------
.. r38_final_layout.rst : runs 38 to 42, the layout taken to sign-off
.. -----------------------------------------------------------------------------

Runs 38 to 42: closing the routed design for sign-off
=====================================================

Runs 38 to 42 continued from run 37 on the RTL of commit 020ecd9. Run 38 kept
run 37's placement; runs 39 to 42 were placed again with and2_0 padded (run
32d's layout had seven npc.2 markers at and2_0 cells in the kit's deck). Each
routed design was judged by ``signoff run --only slack,electrical,clocks``
and by the acceptance report (``flow/acceptance.tcl``, with sign-off's
maximum RC rules at ss and minimum at ff). Run 42 is the layout of the whole
sign-off run (commit 8b084b4).

1. Changes and results
----------------------

The following table gives what changed in each run.

.. table:: Changes of runs 38 to 42

   ====  ==========================================================================
   Run   Change against the run before
   ====  ==========================================================================
   38    scan_en and scan_mode freed for a first repair pass of the ECO stage
   39    local gates copied to the leaves; scan controls freed for the clock
         stage's design repair; new finish stage for shift-mode hold; sinks far
         from the median moved to other nets of their subtree
   40    sinks moved onto leaf nets only, six a net at most
   41    routed tree rounds also held to a 0.42 ns slew (taken back)
   42    three moves a net at most, every sink of the net within 0.20 ns at ss
   ====  ==========================================================================

The following table gives sign-off's figures of runs 38 to 41, worst item
first, with the endpoints or pins that miss.

.. table:: Sign-off timing checks of runs 38 to 41

   ==============================  ======================  ======================  ======================  ======================
   Item                            Run 38                  Run 39                  Run 40                  Run 41
   ==============================  ======================  ======================  ======================  ======================
   setup, func, ss                 -0.460 ns, 193 ends     -0.157 ns, 3 ends       -0.0075 ns, 1 end       -0.104 ns, 35 ends
   recovery, func, ss              -0.091 ns, 1 end        -0.215 ns, 11 ends      met                     met
   hold, shift, worst corner       -0.180 ns at tt         met                     met                     met
   slew over 0.5 ns, ss            128 pins, 1.30 ns       902 pins, 1.08 ns       49 pins, 0.68 ns        57 pins, 1.01 ns
   clock-pin slew at tt (150 ps)   368.6 ps, 110 pins      630.1 ps, 1,734 pins    180.6 ps, 644 pins      not run
   port skew, func, clk_core       0.571 ns (0.5)          met                     met                     not run
   ==============================  ======================  ======================  ======================  ======================

The following table gives clk_core's insertion delay without derates from
the acceptance report (ns).

.. table:: Insertion delay and skew of runs 37, 39, 40 and 42

   ====  ======================  ======  ==========  ==========
   Run   Range at ss             Mean    Skew, ss    Skew, ff
   ====  ======================  ======  ==========  ==========
   37    4.061 to 5.047          4.594   0.987       0.304
   39    3.834 to 5.007          4.320   1.174       0.430
   40    3.894 to 4.696          4.259   0.802       0.262
   42    3.791 to 4.809          4.207   1.018       0.331
   42s   3.887 to 4.941          4.280   1.054       0.340
   ====  ======================  ======  ==========  ==========

Row 42s reads run 42 on the whole sign-off run's own parasitics, the figures
that the README and ``signoff/pending`` give; the other rows are from the
report's own extraction with the same rules.

2. Diagnosis
------------

The scan controls' first repair pass (run 38) cut the slew misses on the
scan_en network from 533 to 128 pins. Copying the local gates to the leaves
(run 39) took the mean insertion from 4.59 to 4.32 ns and the setup misses to
three ends, and the finish stage's shift-mode repair closed hold in that
mode. Run 39 moved 1,214 sinks, many onto mid-tree nets, which put a 0.85 ns
slew on one of them and 1,734 sinks over 150 ps at tt. Run 40 allowed leaf
nets only and came within 7.5 ps of setup, with 49 tree pins over the
transition limit, but six moves a net still put 644 sinks over 150 ps at tt.
Run 41's slew bound on the routed tree rounds kept a round that moved setup
and the limits back, so it was taken back. Run 42 limits each leaf net to
three moves and 0.20 ns at ss on every one of its sinks; it moved 27 sinks.

Every stage of the tree reads 0.03 to 0.1 ns slower on sign-off's extraction
than on placement estimates (run 37), and the trees of the regions span the
die, with ten to fourteen stages below the port. The mean insertion has
stayed 0.2 to 0.6 ns above the specification's 4.0 ns at ss in every run.

3. Run 42
---------

Run 42's final design has 127,789 standard cells besides 29,063 taps and
126,930 fill cells, 1,417,556 um2 of cells, and 68.2% of the rows filled by
cells and taps (54.0% at the start of placement). Detailed routing left no
violation and the final route check no marker or wiring fault. Global routing
overflowed by 2,457 tracks against the routing stage's reduced capacities. The
ECO stage took 847 s, of which the six repair rounds most, with the
continuous-integration run beside it. The whole sign-off run and its figures
are in section 4.

4. Run 43, not kept
-------------------

Run 43 took run 42's ECO database through a changed finish stage: a repair of
limits with the scan controls free, four hold rounds that may take any gain,
and antenna rounds with a margin. Shift-mode hold then closed in the stage's
own view (+0.051 ns), but sign-off's checks found it worse than run 42 in the
functional mode: setup -0.489 ns over 13 ends (from ack_toggle to the
load-store write data registers), recovery -0.077 ns, 199 pins over the slew
limit at ss, and seven antenna nets, among them pclk. The finish stage sees
only the shift mode, so its rounds could not weigh the functional paths; the
change was taken back and run 42 stays the sign-off layout.

5. Sign-off
-----------

The whole sign-off run on run 42 (``signoff run signoff/xpic.toml``, commit
8b084b4, 42 minutes, both modes at ss, tt and ff) was started by hand on the
flow's build of ``make eco gds``; ``make signoff`` itself, which adds the
rebuild and the project's own checks, has not been run end to end. The
acceptance report, the scan shift simulation and the equivalence proof were
run on the same database afterwards. The run ended as follows; the pending
list did not exist yet, so every miss counts as a failure here.

.. code-block:: text

   PASS  lock, rebuilt, design, bench, size, coverage, grid, macros, placement,
         crossings, equiv, parasitics, corners, gatesim, mutants, power,
         exceptions, constrained, sdc, ir, routing, lvs, rtl, drc, goals
   N/A   frozen, levels, faults
   FAIL  structure    2 lockup latches and 27 unread inputs not listed under [[allow]]
   FAIL  antenna      6 nets over their ratio on met4, up to 21% (apb_wdata[24])
   FAIL  slack        hold/shift at ss, tt, ff: -0.307 ns at worst, 2 to 4 ends
   FAIL  electrical   slew: 108 pins over 0.5 ns at ss, 34 at tt, 16 at ff (scan_en network)
   FAIL  clocks       clock-pin slew at tt: 195.1 ps against 150 ps, 25 pins
   ERROR record       runs/signoff.csv had no row yet
   figures: setup_slack_ns=0.031823 hold_slack_ns=-0.30717 power_mw=188.55
            synth_cells=89895 die_area_um2=6.6833e+06 cell_area_um2=1.4176e+06
   IR drop: VDD 0.459%, VSS 0.469% (limit 3%); DRC: 236 rules, no marker;
   LVS: 283,794 instances, 132,449 nets, 391 ports compared, no fault
   SIGNOFF FAIL xpic (not signed off): 25 passed

Commit 69c6608 added the [[allow]] entries, with which
``--only structure`` passes on the same layout. The other failures stand in
``signoff/pending``. The acceptance report on the run's own parasitics gives
insertion at ss from 3.887 to 4.941 ns (mean 4.280 ns), skew 1.054 ns at ss
and 0.340 ns at ff, enable slack at least 4.567 ns (setup) and 0.527 ns
(hold), 99.0% of clk_core flops behind a gate and 54.0% utilization at the
start of placement.
