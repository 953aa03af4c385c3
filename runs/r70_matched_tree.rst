.. -----------------------------------------------------------------------------
.. r70_matched_tree.rst : clk_core tree of matched levels (run 70)
.. -----------------------------------------------------------------------------

Run 70: clk_core tree of matched levels from the insertion budget
=================================================================

Run 70 is the third attempt at the insertion window and the skew limit. It
builds the clk_core trees from the insertion budget of the specification's
clock structure section (section 16) and was judged, trial by trial, at the
clock stage on the calibrated estimates, then at global routing, and for the
chosen trials through routing, the acceptance report on its own extraction
with sign-off's rules, and ``signoff run --only slack,electrical,clocks``.
All trials start from the placement of run 69 (commit f598787, the
``placed.odb`` of its clean clone), four threads a stage. No trial below is
a finished ``make signoff``; run 71 is (runs/r71_make_signoff.rst).

1. Budget and review
--------------------

The budget was taken stage by stage from the north pin on sign-off's
extraction of run 69 at ss and ff (section 16.1). Below the regional gate,
run 69's nearest sink took 2.115 ns at ss over six inverters and a leaf
buffer, and its latest (bank_v2 rdata1[22], north read-data strip) 3.496 ns
over eight inverters, with nets of 1,833, 1,645 and 2,364 um that each
reached loads on both sides of a memory row (0.44 to 0.68 ns a stage at
slews of 0.51 to 0.63 ns). The farthest sinks lie 2,390 um from the split
along the corridors round the memories. The budget sets three long levels of
640 um, which can cross a channel, two short levels of 320 and 160 um, a tap
within 100 um of its leaf drivers and the leaves of release 1.1, six
inverters below the gate in all, and keeps the present arrangement of the
memories. The plan was reviewed before its construction was taken into the
flow (doc/design_review.rst, section 3, CR-1 to CR-8); CR-2, that no step
can bring the trees down into the window, stays open.

2. Construction
---------------

flow/clock_plan.py places each tree's nodes from the root down: every child
stands at its level's length from its parent along the routes on a 10 um
grid (met3 and met4 closed over the memories), within the level's tolerance,
and the children are picked farthest leaf driver first so that every leaf
driver below a node lies within the lower levels' reach. Short levels count
a leaf driver as reachable only along paths near free rows, since no cell
can stand in a channel. flow/cts.tcl builds one inverter at a node for each
child, each driving its own wire, and a tap inverter at the last node. The
twins, shortcuts, delay cells and leaf re-feeds of release 1.1 are not used
on the matched trees. Each level's inverters, then the taps, then the leaf
drivers are sized to their load (section 16.3), and delay cells at the
first level bring the trees together.

3. Trials at the clock stage
----------------------------

The following table gives the trials on the clock stage's estimate at ss
(``CTS_TREE_ONLY`` stops the stage after the tree, before timing repair).
Each row names the change against the row above it.

.. table:: Clock-stage trials (sinks at ss on the calibrated estimate, ns)

   =====  ===============================================  ===============  =====================
   Trial  Tree                                             Sinks            Note
   =====  ===============================================  ===============  =====================
   a      seven inverter levels (640 x 3, 320, 160, 80,    2.899 to 4.257   regions apart (output
          40 um), at most 6 children, no sizing                             3.19 to 3.30)
   b      five buffer levels (700 x 3, 320, 160 um)        4.005 to 5.323   637 filter drivers
                                                                            beyond reach
   c      four buffer levels (800, 800, 450, 250 um)       4.108 to 5.719   misses at level 4
   d      a, tap inverters sized, first-level delay cells  3.616 to 4.386
   e      d, at most 4 children on levels 1 to 4           3.616 to 4.312   routed, see below
   f      e, leaf drivers sized                            3.625 to 4.298
   g      f, every level's inverters sized to load         3.798 to 4.449   mean 4.15
   h      five levels (640 x 3, 320, 160 um), tap 100 um   3.663 to 4.275
   i      h, sizing aim at the 70th percentile             3.679 to 4.364
   j      h, at most 8 and 16 children on levels 4 and 5   3.655 to 4.267   1% to 99%: 3.862
                                                                            to 4.170; routed
   k      j, buffers on levels 2 and 3                     3.925 to 4.463   mean 4.22
   l      four levels (640 x 3, 400 um), tap 150 um        3.706 to 4.585   misses
   m      four levels (640 x 3, 320 um), buffer taps       3.812 to 5.335   misses
   =====  ===============================================  ===============  =====================

Each inverter of the tree loads its parent's wire with 0.038 pF (a clkinv_16,
the capacitance of 130 um of clock wire). On trial a every child on a tap's
path added 0.03 to 0.044 ns at ss, and the filter tree's taps spread over
0.65 ns, which the sizing steps of trials d to j take out. The buffer trees
(b, c, k, m) have inputs of 0.002 to 0.0075 pF and spread less (k: 0.54 ns),
but each stage takes about 0.4 ns at ss, so their sinks lie above the window.
Fewer, longer levels (l, m) leave too many leaf drivers for the short levels
to reach, and the overloaded taps come late.

4. Routing rule of the upper levels
-----------------------------------

A probe gave trial e's 61 nets of the three long levels a rule of double
width and spacing on met3 and met4 (as run 57 did to its upper levels) and
routed globally with the flow's settings:

.. table:: Global routing of trial e with and without the rule

   =================================  ========  =========
   Item                               Default   The rule
   =================================  ========  =========
   overflow (tracks)                  2,657     4,720
   in the middle band                 2,261     4,164
   on gcell edges with an upper net   161       378
   =================================  ========  =========

The rise lies in the middle band, mostly on gcell edges that no clock net
crosses, where the signal nets that the wider wires displace went. Run 57
gave the rule to every net from the roots to the 64 taps of five trees in
the band, some ten times as many nets, which accounts for its 34,718. The
matched tree keeps the default rule.

5. Routed builds
----------------

Trials e and j were routed with the flow of release 1.1 after the clock
stage. Trial j and five variants of it were taken to the final database and
judged by the acceptance report and by sign-off's slack, electrical and
clocks groups (``signoff run --only``). The variants change trial j as
follows. A gives level 5 at most 10 children, sizes with 0.33 ns in hand
for slew, keeps tree nodes 80 um clear of the channels' mouths and repairs
setup at the clock stage to a margin of 0.35 ns. B is A with the margin of
0.2 ns. C is B with the leaf drivers at least clkbuf_4 or sdlclkp_2 and
their sinks' slew within 0.14 ns on the estimate. D is C with no leaf made
smaller and late leaves grown to clkbuf_16 (commit b2b5ae2). E is C with
every leaf driver at its size (commit 0520dfe), and E2 is E with the finish
stage's midway repeaters on the planned trees' long nets (commit 0adf3b7).

.. table:: Routed builds, run 69 and trials j, A and B (ss without derates for insertion)

   ==========================  ===============  ===============  ===============  ===============
   Item                        Run 69           j                A                B
   ==========================  ===============  ===============  ===============  ===============
   clock stage, sinks (ns)     3.461 to 4.665   3.657 to 4.267   3.589 to 4.207   3.589 to 4.203
   clock stage, setup (ns)     +0.374           +0.364           +0.347           +0.362
   global route overflow       3,188            3,510            3,244            3,146
   global route WNS (ns)       -0.163           -0.651           -0.542           -0.800
   after its repair (ns)       +0.034           -0.087           +0.061           -0.072
   routed, ECO start (ns)      -0.130           -0.324           -0.129           -0.275
   insertion at ss (ns)        3.584 to 4.966   3.620 to 4.370   3.514 to 4.305   3.512 to 4.271
   mean, sinks over 4.0 ns     3.977, 6,125     4.051, 12,983    3.970, 5,503     3.958, 4,864
   skew at ss / ff (ns)        1.382 / 0.487    0.750 / 0.295    0.792 / 0.353    0.759 / 0.339
   sign-off setup (ns)         +0.119           -0.153           +0.099           +0.076
   sign-off hold (ns)          +0.086           +0.082           +0.095           +0.098
   slew over 0.5 ns, ss / tt   22 / 0           76 / 3           12 / 0           9 / 0
   clock pin slew at tt (ps)   123.9            146.5            192.1 (39 over)  164.8 (17 over)
   ==========================  ===============  ===============  ===============  ===============

.. table:: Routed builds, trials C, D, E and E2

   ==========================  ===============  ===============  ===============  ===============
   Item                        C                D                E                E2
   ==========================  ===============  ===============  ===============  ===============
   clock stage, sinks (ns)     3.601 to 4.200   3.601 to 4.224   3.561 to 4.227   as E
   clock stage, setup (ns)     +0.256           +0.373           +0.278           as E
   global route overflow       3,363            6,469            3,315            as E
   global route WNS (ns)       -0.592           -0.842           -0.510           as E
   after its repair (ns)       +0.096           -0.109           +0.044           as E
   routed, ECO start (ns)      -0.119           -0.309           -0.140           as E
   routed, ECO end (ns)        -0.120           -0.352, stopped  -0.004           as E
   insertion at ss (ns)        3.494 to 4.272   not reached      3.504 to 4.279   not run
   mean, sinks over 4.0 ns     3.968, 5,236     not reached      3.938, 3,322     not run
   skew at ss / ff (ns)        0.778 / 0.355    not reached      0.775 / 0.354    not run
   sign-off setup (ns)         -0.323           not reached      +0.136           +0.136
   sign-off hold (ns)          +0.097           not reached      +0.051           +0.052
   slew over 0.5 ns, ss / tt   24 / 0           not reached      3 / 2            0 / 0
   clock pin slew at tt (ps)   187.7 (14 over)  not reached      128.3            128.3
   ==========================  ===============  ===============  ===============  ===============

D was the first ``make signoff`` from a clean clone of commit b2b5ae2; it was
stopped in the routing stage's ECO. The make signoff runs of commits 7649e3d
(C) and 0520dfe (E) were stopped earlier, once the trials beside them had
shown their results, and run 71 is the one of commit e5b41bc (E2).

Trial j missed setup on the accumulators of u_solve.u_corr, whose launch and
capture registers hang on sibling taps that read 0.1 to 0.15 ns apart; the
routing stage's repair could not win it back on the global routes (-0.107
ns, "unable to repair") and its routed ECO undid both rounds. Its slew
misses were scan-enable and core-reset repeaters whose nets went round the
congestion at a channel's mouth, where tree nodes stood: scan_en_repeat_179
to scan_en_repeat_178 took 2,415 um of wire against 935 um in run 69, and
read 1.038 ns. Variants A and B keep the nodes off the mouths and meet setup,
and their remaining slew misses are nine to twelve pins of scan-enable
repeaters and repair buffers, 0.50 to 0.61 ns. Both missed the clock pin
slew at tt, on leaf drivers that the sizing had taken down to clkbuf_2 (one
with eight registers within 88 um read 165 ps): the estimate reads a leaf's
slew low, which variant C allows for. A repair margin of 0.25 ns on the
global routes, tried on trial j, left -0.238 ns there and -0.456 ns routed,
and was dropped.

Variant C still missed the clock pin slew, by 38 ps on 14 pins: its
clkbuf_4 leaf for eight of u_reader_h's address registers in the strip
between the south rows had been placed within 100 um of them, and the
repairs after the clock stage spread them along the strip to 293 um of
wire. Its setup miss (-0.323 ns) is one path from
u_aligner.u_engine.state_q[1] to sel_start_q[5], whose data pin read a slew
of 0.866 ns on net _140273_, one of the 24 pins over the limit; B, with the
same clock stage but for the leaves, met setup on the same placement. The
variants' sign-off figures thus move by up to 0.4 ns with small changes to
the tree, as release 1.1's did between near-identical builds. The flow
keeps C's construction with the leaf drivers never made smaller (a late
leaf buffer may grow to clkbuf_16), which is D.

D grew 670 late leaves to clkbuf_16, and the larger cells in the band took
global routing's overflow to 6,469 and the routed ECO to -0.352 ns. E keeps
every leaf driver at its size and ends the routed ECO at -0.004 ns with 4
pins at the limits. Its remaining slew misses were one net of the scan
enable's planned tree, scan_en_repeat_118 to scan_en_repeat_117, between the
band and the strip between the north rows: the repeaters stood where they
stood in run 69, but the route went round a crowded channel on 2,354 um of
wire against 907 um, and read 1.044 ns at ss and 0.66 ns at tt. The slew
passes of the finish stage leave the planned trees' nets, which dont_touch
holds, so E2 adds a pass that gives any such buffer whose loads see more
than 0.45 ns a buf_12 midway on its path round the memories; five tree
buffers took one, and sign-off's slew checks passed at every corner, with
setup, hold and the clock pins as E.

The earliest and latest sinks of E, traced on its extraction, show where the
budget binds. The latest (u_solve.u_seq window registers, 4.279 ns) hang on
a tap that drives 19 leaf drivers over 407 um, seven more than a tap may
take: the planner leaves a leaf driver that no candidate reaches to the
nearest node, and 4 to 226 of a tree's leaf drivers are so placed (filter
226, capture 73, solve 100). The leaf
buffer under it then drives 12 registers over 118 um, which the repairs
after the clock stage had spread. The earliest (bank_v3 read1_q, 3.504 ns)
lie under the small second branch of the filter tree (93 sinks), whose
inverters the sizing took down to clkinv_8, 4, 4 and 2 and could slow no
further.
