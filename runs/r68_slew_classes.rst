.. -----------------------------------------------------------------------------
.. r68_slew_classes.rst : slew and clock pin slew by cause (release 1.1)
.. -----------------------------------------------------------------------------

Run 68: slew and clock pin slew by cause
========================================

Run 67 (``make signoff`` from a clean clone of commit 1a7bb7f) failed the
clocks group on one pclk leaf pin (151.66 ps against 150 ps at tt) and left
50 pins over the 0.5 ns slew limit at ss, 1 at tt and none at ff. This
record gives each class its cause from run 67's database, the fixes tried
at the stage where the class arises, and their figures. Every trial ran on
this machine at four threads a stage, from run 67's synthesized netlist and
placement unless it says otherwise, in a folder of its own; "sign-off"
figures are ``signoff run signoff/xpic.toml --only slack,electrical,clocks``
(and ``antenna`` where named) on the trial's final database. The flow
estimates named below are the stages' own timers.

1. Causes in run 67
-------------------

The 50 pins lie on 23 nets. Each was read on run 67's final database with
the flow's extraction at ss (driver, fanout, routed wire, half-perimeter of
the pins and setup slack through the driver).

.. table:: Run 67's pins over 0.5 ns at ss, by class

   ==============================  ====  ====  ============================================
   Class                           Nets  Pins  Cause
   ==============================  ====  ====  ============================================
   Clock tree                      4     13    planned-tree nets whose loads lie on both
                                                sides of a memory row: 1,640 to 2,362 um of
                                                routed wire on 1,025 to 1,163 um of
                                                half-perimeter, on a clkinv_16; clk_smp's
                                                first level, 1,537 um on a clkbuf_16
   Scan enable repeaters           3     5     planned repeaters 446 to 493 um apart
                                                straight across memory rows; their routes
                                                go round through the channels (845 to
                                                2,471 um), one further stretched by the
                                                routed repair's buffer load_slew223366
   Largest drivers, long routes    9     11    buf_12, buf_16, clkbuf_16 and inv_12 on
                                                1,048 to 1,437 um: the routed repair met the
                                                limit on the flow's extraction (0.47 to
                                                0.50 ns), sign-off reads 0.02 to 0.03 ns more
   Request register detours        1     3     shift-mode hold cells of the finish stage
                                                230 to 360 um off their path, and a
                                                request register's scan input
   Near setup or moved             6     18    a nor2_1 moved 58 um by a legalization
                                                (0.71 ns), a nor3_1 (0.63 ns), a register
                                                output (0.55 ns), drivers the ECO left
                                                within 0.3 ns of setup slack
   ==============================  ====  ====  ============================================

Clock pin slew at tt. The finish stage's slew ECO grew the 22 APB request
registers from sedfxtp_1 to sedfxtp_4. The clock pin's capacitance is the
same at every size (1.767 to 1.774 fF at tt), so the larger pin is not the
cause: the larger cells did not fit in the rows round the register fields
(97 to 98% full), and the legalizer moved them up to 195 um. The pclk leaf
net clknet_leaf_1_pclk had 74 um of wire in run 66 and 572 um in run 67.

Request register detours. The finish stage repaired the shift mode's hold
on the routed design: 37 ends, 155 delay cells. On run 67's clock-stage
database the APB request to wdata_q and word_q ends read +0.00 to +0.05 ns
at ff in the shift mode; on the routed database -0.19 to +0.03 ns. The
routes move them by up to 0.2 ns, and by then the rows round them are full.

2. Trials
---------

.. table:: Trials of run 68

   =====  ============================================================  ============================================
   Trial  Change                                                        Result
   =====  ============================================================  ============================================
   a      clock stage: twins of the planned tree at 0.42 ns in six      29 twins (6), 125 shortcuts (33); capture
          rounds, before the balance (0.55 ns, three rounds)            sinks 2.846 to 5.576 ns (3.556 to 4.088);
                                                                        clock-stage setup -1.295 ns; stopped
   b      clock stage: one round of twins at 0.42 ns after the balance  7 twins; capture sinks 3.407 to 5.760 ns: a
                                                                        twin of the capture root's net; stopped
   c      clock stage: repair_design with a slew margin of 20% and      5,631 nets over the limit (209), 3,978
          1,000 um of unbuffered wire at most; the shift-mode hold      buffers (845); global routing overflow 5,280
          stage; the routed changes of trial h                          (3,042), slack -0.637 ns (-0.143); routed
                                                                        -0.583 ns; the finish stage's shift-mode
                                                                        rounds added 1 cell (155)
   d      shift-mode hold stage with a 0.15 ns margin at every end      753 ends, 692 delay cells, most on scan
                                                                        paths within one domain
   e      placement: scan repeaters along paths round the memories;     overflow 5,144; routed -0.208 ns; finish
          clock stage: 1,000 um wire limit, clkbuf_16 repeaters on      stage's pass over all nets changed about 230
          five nets over 0.45 ns after the balance; trial h's stages;   drivers, moved 2,198 cells, and its route
          finish pass over all nets                                     began at 18,120 violations; stopped after 25
                                                                        minutes
   f      trial e without the clock repeaters                           overflow 6,272; routed -0.534 ns with 2,602
                                                                        pins at or over the limits; stopped
   g      from run 67's placement, to global routing: scan paths alone  overflow 3,949, slack after repair -0.387 ns
          (g2); the clock stage's changes of trial e alone (g3); the    (g2); 4,072 and -0.219 ns (g3); 3,188 and
          shift-mode hold stage alone (g4)                              +0.034 ns (g4); run 67: 3,042 and +0.073 ns
   h      g4 with the routed changes: ECO at 0.46 ns, the routed        sign-off: setup +0.123 ns, hold +0.087 ns;
          repair's limits pass with a 10% slew margin, registers grown  slew 40 pins at ss, none at tt or ff; no
          only onto free sites over their place, finish pass over all   clock pin over 150 ps; antenna passes
          nets
   p      h with clkbuf_16 repeaters after the balance on six (p1,      filter sinks up to 5.287 ns (4.665); routed
          over 0.42 ns) or five (p2, over 0.45 ns) planned nets         -0.580 ns (p1) and -0.615 ns (p2) against
                                                                        h's -0.130 ns; stopped
   r      g4 with the repeaters before the balance (r1), or with the    r1: overflow 8,043, global routing -0.263
          clk_smp and pclk tree's slew aim at 0.38 ns (r2), to global   ns; r2: the same tree as g4, overflow 3,188
          routing
   q      h with the routed changes of section 3 in full: a buf_12      sign-off: setup +0.119 ns, hold +0.086 ns;
          midway on long routes of the largest drivers, registers       slew 22 pins at ss, all on six clock nets,
          grown over their place with their neighbours moved, a second  none at tt or ff; no clock pin over 150 ps;
          pass on the nets of changed cells                             antenna passes
   =====  ============================================================  ============================================

Builds of this flow that differ by one register have ended global routing
0.34 ns apart (runs/r63_clock_stage_repair.rst), so a single trial is weak
evidence for differences of that size; trials a, b, c, e, f, p and r1 lost
by more, or in figures that do not spread so (overflow, clock insertion).

3. Fixes taken
--------------

Trial q is the flow of commits b37338f and d2e0ecc; the clock stage is
that of run 67.

* Shift-mode hold on the placed tree (flow/shift_hold.tcl, a stage between
  the clock stage and routing). The APB request to wdata_q, word_q and
  write_q ends get a delay cell in front of the capture register below
  0.25 ns of hold at ff, the first stages of synchronizers one below
  0.10 ns, and the repair then pads only the ends under 0.10 ns, to
  0.20 ns. In trial q it placed 51 branch cells and 64 hold cells, no cell
  more than 9.6 um from its place; the finish stage's shift-mode rounds
  then added 4 cells (run 67: 155), and no request register needed a
  larger cell.
* Registers grow in place (flow/slew_eco.tcl). A register takes its larger
  cell over its own place, held there while the legalizer moves its
  neighbours, or stays as it is where held cells are in the way. The pclk
  leaf of the request registers keeps its wire, and no clock pin reads over
  150 ps at tt in trials h and q.
* Largest drivers on long routes. Where a driver has no larger kind and
  its route is over 500 um, the ECO puts a buf_12 midway on the path from
  the driver to its loads that goes round the memories, at the nearest
  standard cell's place, in the routing stage (10 in trial q) and in the
  finish stage (11). This takes the scan enable's long routes too.
* Limits on the routed design. The routed repair's limits pass keeps 10% of
  the slew limit in hand, and the routing stage's ECO starts at 0.46 ns
  (run 67: 0.48), since sign-off read these nets 0.02 to 0.03 ns above the
  flow's extraction. Cells within 0.3 ns of setup slack are marked before
  the ECO, so that the legalizer never has to move a marked cell.
* The finish stage's last passes take every net, then the nets of the
  cells that the first changed (a larger cell loads its feeder); drivers
  marked setup_critical, or fed by marked cells, are left. In trial q the
  pass over all nets changed 37 drivers and the second pass 3.

Not taken: the repair_design margin and wire limit at the clock stage
(trial c), the scan repeaters along paths round the memories (trial g2),
and every change of the clock tree (trials a, b, p, r): each lost setup or
the clock's insertion by more than the spread between near-identical
builds, or raised the overflow. The planned tree's nets that cross a
memory row keep their slew over the limit; they stand in signoff/pending.

.. table:: Sign-off's figures by class (pins over 0.5 ns at ss; both modes alike)

   ==============================  ======  =======  =======
   Class                           Run 67  Trial h  Trial q
   ==============================  ======  =======  =======
   Clock tree                      13      22       22
   Scan enable repeaters           5       0        0
   Largest drivers, long routes    11      0        0
   Request register detours        3       0        0
   Near setup or moved             18      18       0
   Total at ss                     50      40       22
   At tt                           1       0        0
   At ff                           0       0        0
   Clock pins over 150 ps at tt    1       0        0
   Setup at ss, worst (ns)         +0.041  +0.123   +0.119
   Hold, worst (ns)                +0.109  +0.087   +0.086
   Antenna (sign-off's check)      1 net   none     none
   ==============================  ======  =======  =======

Trial h's 18 other pins lie on five nets: the output of the register
ack_toggle, an sdfrtp_1 with no free sites over its place (0.84 ns), the
output of another register (0.57 ns), a buf_6 on 1,027 um (0.83 ns), a
clkbuf_1 ahead of an inverter that the pass had grown (0.52 ns) and an
o21ai_4 (0.51 ns); trial q's changes took them all. The clock
tree's count moves between builds with the tree's late routes (run 67's
four nets against trial q's six), since the same nets sit near the limit.

The routing stage took 577 s in trial q against 891 s in run 67 and the
finish stage 80 s against 117 s, since the ECO and the finish stage's
rounds have fewer cells to place.

4. Result
---------

Run 69 (``make signoff`` from a clean clone of commit f598787,
runs/r69_make_signoff.rst) built the same layout as trial q, byte for byte
from the clock stage to the final DEF, and sign-off read the same figures:
SIGNOFF OPEN with 28 checks passed, the slew row open on the six clock
nets, and the clock pin and antenna checks passed. The antenna net of run
67's ``tool:`` row (net181629) routes otherwise in trial q and run 69, and
sign-off's check passes on every net, so that row was taken out of
signoff/pending; the reading of run 65 (section 1 of
runs/r65_finish_trials.rst) was not tried again on a net that shows it.

Continuous integration at commit f598787 took 31.3 minutes with run 69
beside it, and 29.1 minutes at commit 2135c0f alone (22 steps passed each
time): the routing stage and finish took 620 s against 942 s at commit
49c7e06, and the failing cases of equivalence, scan shift and the antenna
check now run beside the routed sign-off.
