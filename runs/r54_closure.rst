.. -----------------------------------------------------------------------------
.. r54_closure.rst : runs 48 to 54, clock tree, slews and the IM-10 fix
.. -----------------------------------------------------------------------------

Runs 48 to 54: clock tree, slews and the IM-10 fix
==================================================

Runs 48 to 54 took the misses of run 47 (commit db051a2) by class: the
clk_core insertion window, clock pin slew at tt, the slew limit at ss, and
the function item IM-10. Trials 1 to 16 ran the clock stage alone on a
placement (four threads, about 4 to 6 minutes each) and were judged by
their placement estimates. Runs 49, 52 and 54 started from clean clones;
runs 49, 54, 55 and 56 are whole ``make signoff`` runs. Run 56 (commit
950e09c) backs release 1.0 and the README's figures; the results of runs
54 to 56 are in section 6.

1. Where run 47's clock came late
---------------------------------

Sign-off's sinks of run 47 were compared with the clock stage's own
estimates of the same tree (met3 and met4 capacitance scaled by 1.34). The
following table gives sign-off's arrival less the estimate at the input of
each level, averaged over the cells of the level (ns).

.. table:: Run 47, sign-off less the clock stage's estimate

   =====================  =====  ======  ======
   Input of               mean   least   most
   =====================  =====  ======  ======
   trunk inverters        0.010  -0.007  0.021
   region roots           0.022  0.019   0.027
   level 1                0.030  -0.007  0.049
   level 4                0.079  0.039   0.142
   level 7                0.094  0.012   0.210
   leaf drivers           0.115  -0.157  0.232
   leaf stage alone       0.005  -0.007  0.023
   =====================  =====  ======  ======

The leaf stage is estimated well; the error builds up along the levels'
long wires. At sign-off 1% of the sinks came before 3.753 ns, half before
3.921 ns and 99% before 4.169 ns, with the latest at 4.291 ns. Of the
sinks over 4.0 ns, the filter's gates of the bank read registers by the
north and south memories and the solve's registers in the rows between the
memories came last: their level nets run 0.5 to 1 mm between distant
children.

The 127 pins over the slew limit at ss came from 15 nets: five last-level
nets of the tree (2.1 to 2.8 mm of wire on one clkinv_16, fed from far by
the balance steps), two delay cells of the tree placed 85 to 93 um from
their loads, five scan_en nets (a leaf of the gates' test enables that the
copies of the gates stretched to 1.0 mm, and repeaters on routes of 1.0 to
1.4 mm), one delay cell of the hold repair driving apb_rdata[14] (0.84 ns)
and one repeater. The 72 clock pins over 150 ps at tt were the registers
of five local gates, each with 12 to 15 registers on one sdlclkp_4.

2. Changes to the clock stage
-----------------------------

* A local gate clocks at most eight registers (copies beside each group).
* A move that feeds a late net or leaf driver from a nearer net stays only
  if that net's loads stay under 0.40 ns at ss; a driver whose net reads
  over 0.55 ns gets a twin for the far half of its loads.
* Tree cells, delay cells and the buffers of the clk_smp and pclk trees
  that legalization put over 40 um from their places are tried again at
  points round them, with the registers held. With the registers free, the
  legalizer moved registers by up to 550 um. A free-seat search was tried
  too (trial 3), but the rows are evenly filled and the nearest gap for a
  clkinv_16 lay 26 um away at the median and 292 um at the 95th
  percentile.
* Registers that the stage's repairs move over 100 um from their leaf
  driver join the nearest leaf of their own tree or gate. Holding the
  registers instead (trial 8) left setup at -0.974 ns after the stage.
* The scan_en leaves that the gate copies stretch are mended in the stage.

The following table gives the trials on the placement of the frozen RTL
(commit 020ecd9) and on that of commit 791ffb6 (marked new), as placement
estimates at the end of the stage (ns).

.. table:: Clock stage trials

   ========  ====  ==========================  =====  =====  =====  =====  ======
   Trial     aim   change                      1%     50%    95%    99%    setup
   ========  ====  ==========================  =====  =====  =====  =====  ======
   run 47    3.72  as committed in db051a2     3.673  3.806  3.949  4.124  0.218
   1         3.55  gates of 8, slew guard      3.447  3.645  3.789  3.994  -0.328
   5         3.55  twins, legalization again   3.488  3.651  3.753  4.170  0.158
   9         3.55  registers to nearest leaf   3.445  3.663  3.772  4.191  -0.314
   10        3.55  clk_smp, pclk cells held    3.444  3.665  3.772  4.186  0.143
   49 (new)  3.55  as trial 5                  3.508  3.734  4.063  4.439  0.164
   16 (new)  3.72  as run 54                   3.670  3.830  4.107  4.334  -0.092
   ========  ====  ==========================  =====  =====  =====  =====  ======

Trials 11 and 15 fed the latest leaf drivers through two inverters from a
third-level net of their tree. Each stub made the net's other sinks 0.04 ns
later, and the large groups broke the slew cap, so the filter's latest sink
moved only from 4.768 to 4.711 ns; the step was taken out.

The lower aim was judged in run 49 (section 4). It fed twice as many late
nets from higher levels (51 shortcuts and 1,216 moved leaf drivers against
23 and 630), and sign-off read the sinks from 3.462 to 4.904 ns with a skew
of 1.442 ns, against run 47's 3.693 to 4.291 ns and 0.598 ns. The aim went
back to 3.72 ns for run 54.

3. Slew on the routed design
----------------------------

* The routed repair stage freed every buffer of the scan control trees for
  its limits pass in run 48, which rerouted 2,251 nets and left setup
  0.35 ns worse. It now frees those whose loads see over 0.4 ns on the
  routed wires (22 to 29 buffers).
* Limits repaired in the shift-mode hold rounds of the finish stage, which
  see the shift mode alone, put 177 pins over the limit in the functional
  mode, up to 1.35 ns, and setup at -6.57 ns in run 49's sign-off. These
  rounds skip limits again.
* repair_design on the routed database, with the changed nets routed again,
  raised the flow's count of pins over the limit from 127 to 167.
* One buffer beside a small driver, or halfway after a larger one, on each
  net over 0.45 ns cut the flow's count from 130 to 95, but sign-off read
  180 pins on run 52's routes, 45 of them on the new buffers' own nets
  (the legalizer put some 140 um from their drivers), and setup at
  -2.06 ns. It was taken out.
* An output port whose edge is over 0.4 ns gets a buffer ahead of it (21 to
  40 ports).
* The scan control trees' leaves take 20 loads over 90 um (run 52's
  sign-off read 27 scan enable pins at up to 0.62 ns).

4. Run 49
---------

Run 49 is ``make signoff`` from a clean clone at commit b2e789d, with the
IM-10 fix (section 5) and the clock stage of trial 5 at an aim of 3.55 ns.

.. code-block:: text

   FAIL  slack       setup -6.5703 ns u_capture.since_v_q[12] to since_v_q[7];
                     recovery -7.0713 ns (finish-stage limits repair)
   OPEN  electrical  167 pins over at ss, worst 2.264 ns
   OPEN  clocks      18 of 18,650 pins over 150 ps at tt, worst 218.19 ps
   PASS  drc, lvs, antenna, equiv, gatesim, mutants, coverage, ir, power,
         routing and 16 more
   SIGNOFF FAIL xpic (not signed off): 26 passed; failed: slack, record
   ACCEPTANCE FAIL insertion skew utilization

Its acceptance report read 3.462 to 4.904 ns at ss (4,764 sinks over
4.0 ns), skew 1.442 ns at ss and 0.532 ns at ff, and 53.8% utilization.
The acceptance report's failing case stopped on a leaf driver that the
clock stage holds with dont_touch (fixed in commit 64b0037, and seen to
fail as it must on run 49's database afterwards).

5. IM-10
--------

The capture's time base took a mark on a waiting stream as a frame step
when the other stream's first mark had not yet come, so that stream's
index led by FRAME_LEN (cases missed_v_mark and missed_h_mark failed with
CNT_LATE 2 and CNT_OVERRUN 2). Commit 791ffb6 restarts a waiting stream on
each mark until both are armed. Both cases joined the sign-off bench runs
(commit 02d3a84, ten runs) and four capture unit cases cover it (commit
2460944; three of them fail on the RTL of 020ecd9). At commit 02d3a84 the
bench passed 15 of 15 items, mutants 29 of 30 and 15 of 20, coverage 99.3%
of lines and 97.4% of branches.

6. Runs 54 to 56
----------------

Runs 54 (commit 1679019), 55 (c44da81) and 56 (950e09c) are ``make
signoff`` from clean clones beside the locked limits, with the aim at
3.72 ns. Run 55 added rounds for any gain to the routed repair stage, which
took its last rounds from -0.320 to -0.173 ns on the flow's extraction; its
sign-off run was stopped in DRC to free the machine for run 56. Run 56
removes the leaf drivers that the move of registers to nearer leaves left
without loads.

.. table:: Runs 47, 54, 55 and 56 (sign-off)

   ===============================  ==========  ==========  ==========  ==========
   Item                             run 47      run 54      run 55      run 56
   ===============================  ==========  ==========  ==========  ==========
   setup at ss, worst               met         -0.143      -0.130      -0.181
   ends missing setup               0           32          5           17
   hold, worst                      +0.0996     +0.0816     met         +0.0808
   slew over 0.5 ns, ss / tt        127 / 2     52 / 8      47 / 1      51 / 0
   clock pins over 150 ps at tt     72          8           8           8
   antenna                          pass        pass        pass        1 net
   DRC, LVS                         pass        pass        not run     pass
   acceptance clock figures         measured    stopped     not run     stopped
   ===============================  ==========  ==========  ==========  ==========

.. code-block:: text

   run 56, commit 950e09c
   FAIL  slack       setup/func/ss_100C_1v60: -0.18129 ns, u_apb.u_bus.request_word[3]
                     to u_apb.u_regs.response_data[4]; 17 of 48816 endpoints miss
   FAIL  antenna     net210676 on met4 at bank_v2.u_macro/din0[11] (ratio 552.93, at most 400.00)
   OPEN  electrical  51 pins over at ss; worst _131785_/Y 0.7071 ns
   OPEN  clocks      173.74 ps at u_apb.u_regs.response_data[5]; 8 of 18650 pins over
   SIGNOFF FAIL xpic (not signed off): 26 passed; failed: antenna, slack; open: clocks, electrical
   ACCEPTANCE FAIL insertion skew enable gated utilization
     clk_pad181943/X drives a clk_core net without parasitics
   SCAN PASS: 8 chains, 5062 shift cycles (four and two states); FOURSTATE PASS
   views_check_lef, views_check_sdc, views_check_lib: PASS; each failing case fails

The acceptance report of runs 54 and 56 stopped on a driver of a net
without loads, so it gave no insertion or skew: in run 54 a leaf buffer of
the always-on tree and one of pclk, which lost all their registers to nearer
leaves, and in run 56 a delay cell, which the removal step does not take.
A probe of run 56's SPEF at ss, without derates, reads the clk_core sinks
from 3.559 to 4.326 ns, mean 3.911 ns, 1% before 3.703 ns and 99% before
4.229 ns, with 3,462 of 17,595 sinks over 4.0 ns and a spread of 0.767 ns.
The probe is not the acceptance report and was not run at ff.

The antenna net of run 56 passes the router's check on the final routes;
sign-off's side-area ratio on met4 fails it. Runs 47, 54 and 55 had none.

7. What stays open
------------------

* Setup at ss on the APB read path under its 9.4 ns max delay and on solve
  and filter paths whose launch and capture leaves part near the top of the
  tree, with OCV on 2 to 3 ns of clock path each.
* The insertion window and skew: the latest sinks come through level nets
  of 0.5 to 1 mm; feeding them from nearer nets breaks the slew limit, and
  express paths slowed their source nets' other sinks (trials 11 and 15).
* Slew at ss on delay cells of the hold repairs and repeaters in the full
  rows by the APB bus, and clock pin slew on leaves there.
* The delay cell without loads, which stops the acceptance report.
