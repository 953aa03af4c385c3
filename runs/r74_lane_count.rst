.. -----------------------------------------------------------------------------
.. r74_lane_count.rst : lane count and placement density after the repairs
.. -----------------------------------------------------------------------------

Run 74: lane count and placement density after the repairs
==========================================================

The repairs of release 1.3's faults widened the solve's arithmetic for 60 dB
of SNR (specification, section 7.5), so the netlist grew and the layout of
release 1.3 no longer fitted its frozen outline. Run 74 is the set of trial
layouts that chose the lane count and the global placement density for the
new netlist. Each trial ran the flow's stages with four threads a stage from
a clone of the commit named, and was judged at placement, the clock stage and
global routing, and the last ones by ``signoff run --only
lock,design,bench,placement,goals,slack,electrical,antenna,clocks``. No
trial below is a finished ``make signoff``; run 75 is.

1. Lane count
-------------

At N = 6 synthesis gave 121,030 cells on the RTL of commit 44575ec (93,167
for release 1.3's RTL), and 114,917 once the solve lanes took each complex
product from three real multipliers (commit 47649ae). The solve's sequencer
grew by 9,665 cells and its lanes by about 15,700 before the three-multiplier
lanes. With the outline set automatically, the floorplan grew the die to
2,640.4 um, over the frozen 2,585.2 um (die area 6,683,260 um2 in the
locked limits). At the frozen outline the estimated utilization was 65.5%
against 55%. The table gives the trials at N = 6.

.. table:: Trials at N = 6 (commit 44575ec, 121,030 cells)

   ======  =========================  ===========  ==========  =================================================
   Trial   Setting                    Placed util  Placed WNS  Outcome
   ======  =========================  ===========  ==========  =================================================
   t2      outline automatic          62.9% est.   -8.138 ns   die 2,640.4 um, over the locked die area; stopped
   t2b     outline 2,585.2 um         65.5% est.,  -22.292 ns  the filter reader's address logic spread across
                                      78.5% rows               the die; the clock stage's legalization moved
                                                               cells up to 859 um; stopped
   t3      t2b, density 0.90          77.9% rows   -26.026 ns  legalization moved cells up to 2,489 um; stopped
   ======  =========================  ===========  ==========  =================================================

The plan sets N to the allowed value that brings the cell count nearest the
planned 88,000, provided the solve budget and the outline hold. At N = 4 the
RTL of commit 57efbaf synthesizes to 95,848 cells (97,622 before the
three-multiplier lanes), and the solve takes 3,037 cycles for an odd-offset
pair against the budget of 19,125/4 = 4,781. N = 4 was therefore chosen
(commit 57efbaf), and the outline is held at 2,585.2 um in the flow settings.

2. Placement density at N = 4
-----------------------------

.. table:: Trials at N = 4 (commit 57efbaf, 95,848 cells, estimated utilization 55.3%)

   ======  =======================  ==========  ============  ==========  ===============================================
   Trial   Setting                  Placed WNS  Clock stage   GR overflow Outcome
   ======  =======================  ==========  ============  ==========  ===============================================
   t4      density 0.78, before     -3.712 ns   -1.950 ns     not run     stopped at the clock stage
           the three-multiplier
           lanes (97,622 cells)
   t5      density 0.78             -2.051 ns   -0.316 ns     41,641      west strip beside the inner sample banks
                                                                          short of tracks (up to 3,189 a 100 um bin);
                                                                          71,517 violations at the second
                                                                          detailed-route iteration; stopped
   t6      t5, soft blockage on     -1.591 ns   -11.653 ns    not run     the capture and aligner logic was pushed out
           the west strip                                                 of the strip; the clock stage's repairs
                                                                          raised the rows to 81.3%; stopped
   t7_72   density 0.72             -1.901 ns   +0.137 ns     20,657      3,363 violations at the seventh
                                                                          detailed-route iteration; stopped
   t7_66   density 0.66             -1.828 ns   +0.434 ns     14,425      routed with no violation; routed setup
                                                                          -0.314 ns, after the ECO stage -0.255 ns
   t7_60   density 0.60             -2.144 ns   +0.385 ns     8,118       routed with no violation; routed setup
                                                                          +0.100 ns, hold +0.088 ns
   ======  =======================  ==========  ============  ==========  ===============================================

The congestion of t5 lay on the west strip between the core edge and the
western memory column, beside bank_h1 and bank_v1 (x below 200 um, y 500 to
1,900 um). The filter's tap store held 71,950 um2 of cells there against
45,048 um2 in release 1.3, since at N = 4 the filter lanes are fewer and the
solve's share of the middle band larger. A lower target density spread those
cells: the overflow fell from 41,641 at 0.78 to 20,657 at 0.72, 14,425 at
0.66 and 8,118 at 0.60. The flow's density is 0.60 from commit 063ea61.

3. Sign-off subset of t7_60 and the finish stage
------------------------------------------------

On t7_60's final database sign-off's slack group missed by 0.012 ns at one
end (u_solve.u_seq.paired_q to a solve lane's operand sum a_plus_q[13], with
0.5 ns of long wire from the sequencer's operand selection to lane 1), and
the electrical group found 13 pins over the 0.5 ns slew limit at ss: the
loads of a reset-tree repeater that the finish stage had put midway on a
2,500 um net (its second half drove 1,251 um to seven loads at 0.57 ns), a
scan output gate over 446 um (0.59 ns), an o21ai_1 into a register 67 um
away (0.61 ns) and an a221oi_4 over 88 um (0.53 ns). The finish stage had
read each of them below 0.45 ns, since its extraction counts no coupling.
Three changes to the finish stage were tried on t7_60's ECO
database, each judged by ``signoff run --only lock,design,slack,electrical``.
None cleared the misses, and the flow keeps the finish stage of release 1.3.

.. table:: Finish-stage trials on t7_60's ECO database

   ======  ==========================================================  ============  ===================
   Trial   Change                                                      Setup at ss   Slew pins over 0.5
   ======  ==========================================================  ============  ===================
   t7_60   the finish stage of release 1.3                             -0.012 ns     13, worst 0.612 ns
   t8      tree-buffer step at 0.40 ns repeated on its own             -0.085 ns     70, worst 1.079 ns
           repeaters, last pass over all nets at 0.42 ns
           (145 drivers changed)
   t9a     one round of design repair on the repair's coupled          -0.621 ns     27 in the shift mode,
           parasitics, slew margin 15%, setup aim 0.05 ns                            worst 0.913 ns
   t9b     the same, slew margin 10%, setup aim 0.1 ns                 -1.343 ns     11 in the shift mode,
                                                                                     worst 0.911 ns
   t10     tree-buffer step repeated on its own repeaters at 0.45      -0.018 ns     13, worst 0.640 ns
           ns, and the last pass taken again after the antenna step
   ======  ==========================================================  ============  ===================

The finish stage's own extraction reads the 13 pins at 0.52 to 0.64 ns on
t7_60's final routes, so they are not a matter of coupling alone. The reset
net's repeater drives seven held tree buffers, which the slew passes leave;
the scan output gate is held too; and in t10 the o21ai_1 that the last pass
grew loaded its own driver to 0.64 ns. Each pass that moves many cells
(t8, t9a, t9b) lost more than it mended. The misses stand in
signoff/pending. The next step is an ECO round on the final database with
sign-off's own parasitics (read_spef of sign-off's extraction, a few sized
or added cells on the named nets and the one setup path, incremental
routing), run as a scripted stage between the finish stage and sign-off.
