.. -----------------------------------------------------------------------------
.. r79_trials.rst : trials of the flow and the correlator before run 79
.. -----------------------------------------------------------------------------

Trials before run 79
====================

Run 77 (commit 5494615) ended with setup at -0.632 ns over 156 ends, 81
pins over the slew limit and 8 register clock pins over 150 ps at tt, and
its acceptance report read a clk_core skew of 0.639 ns at ss. These trials
traced where the routed design lost its slack and slews, and tried the
mends. Each trial ran the flow's stages by ``make`` in a worktree of its
own, or by hand from a copy of an earlier stage's database, with four
threads a stage; the figures "on sign-off's parasitics" are those of
OpenROAD's extractor on a DEF of the database, read back into the router's
timer with the functional constraints at ss, as the closure stage reads
them (flow/extract.tcl). Every trial is a single run.

1. Where run 77 lost its slack
------------------------------

On sign-off's parasitics run 77's databases read as follows.

.. table:: Run 77 stage by stage

   ===========================  ==========  ==================
   Database                     Setup, ns   Pins over 0.5 ns
   ===========================  ==========  ==================
   routed (route.odb)           -0.303      153
   after the ECO stage          -0.574      not read
   after the finish stage       -0.661      85
   final (sign-off)             -0.632      81
   ===========================  ==========  ==================

The ECO stage's slew pass lost 0.27 ns. It grew ``_106659_`` on the
correlator's late path from xor2_1 to xor2_4 in rows 99% full round it
(80 um square), and the legalizer moved it 150 um, from (1004.2, 984.6) to
(855.6, 1006.4) um. Its input net, driven by the buf_1 ``load_slew220515``,
grew from 46 to 231 um (1.26 ns at ss), and the path to
``u_solve.u_corr.hold_re_q[39]`` fell from -0.262 to -0.574 ns. A larger
cell now takes its own place and is held there, as registers did, and a
new buffer that the legalizer puts more than 25 um from its aim is taken
out again (commit fbfd4b2).

Of the 154 ends that missed on run 77's closure database, 128 were the
correlator's accumulators (``u_solve.u_corr.acc_re_q``, ``acc_im_q``,
``hold_re_q``, ``hold_im_q``). Their paths begin at the response count
``response_k_q``, which selects 2 bits of the 128-bit unique word
(about 3.7 ns at ss through the decode and its fan-out), and go on through
the symbol's sign changes and the accumulator's 20-bit adder in the same
cycle.

2. Trials of the routing stage and of synthesis
-----------------------------------------------

The trials below changed the synthesis effort or the routing stage's
repair. "A" to "E" and "A2" carry the RTL of run 77; "RD" and "R0" carry the
correlator's symbol register (commit 1aa7de6).

.. table:: Trials to the routed database

   =====  ===================================  ===============================  ==============================
   Trial  Change                               Routing stage                    Routed, sign-off's parasitics
   =====  ===================================  ===============================  ==============================
   A      default synthesis effort             overflow 14,778; -0.757 ns on    -0.105 ns, 307 pins over
                                               global routes, -0.037 after
                                               repair
   B      high effort; route repair with a     repair taken back (-0.468 ns     stopped
          setup margin of 0.2 ns               timed in full); -0.349 ns
   C      default effort with B's margin       stopped after B                  not run
   D      high effort; repair_design with      -0.776 ns at the enable path of  stopped
          15% slew and load margins on         the capture gate after it; the
          global routes                        setup repair taken back
   E      default effort with D's change       -1.492 ns after repair           stopped
   A2     A with long nets cut at 700 um       clock stage -0.384 ns (A         stopped
          after the clock stage's setup        +0.119); -0.425 ns after repair
          repair
   RD     correlator register, default effort  overflow 15,134; -0.767 ns at    -0.645 ns, 1,143 pins over
                                               the capture's write enable
   R0     correlator register, high effort     overflow 9,718; -0.339 ns on     +0.132 ns, 139 pins over
                                               global routes, +0.118 after
                                               repair
   =====  ===================================  ===============================  ==============================

In A, 163 drivers were over the slew limit on the routes, most of them
inverters and buffers of sizes 6 to 16 on nets of 0.7 to 2.3 mm that the
clock stage's setup repair had left with slack of 0.6 to 7 ns. RD's 370
drivers were mostly synthesis's own buffers (buf_6, buf_12, clkbuf_8) with
fan-outs of 14 to 31. In R0, 57 of its 84 drivers over the limit drove
nets over 700 um.

3. Trials of the ECO, finish and closure stages
-----------------------------------------------

.. table:: Trials from the routed database

   =====  =====================================  =============================================  ==========================
   Trial  Routed database and change             Closure stage's reading before -> after        Sign-off
   =====  =====================================  =============================================  ==========================
   H      run 77's; a grown cell held in its     -0.301 -> -0.285 ns, 85 -> 64 pins,            not run
          place, far buffers taken out, marks    spread 0.601 ns with derates
          on sign-off's parasitics
   H2     H with repeaters and buffers set       -0.301 -> -0.285 ns, 85 -> 66 pins,            not run
          into free gaps                         spread 0.600 ns
   R0     R0's; H2's ECO                         -0.175 -> -0.088 ns, 21 -> 25 pins,            setup -0.555 ns (16 ends),
                                                 spread 0.595 ns                                49 pins over at ss, 7
                                                                                                clock pins over 150 ps
   R1     R0's; cells under 1 ns held in the     +0.207 -> +0.207 ns, 49 -> 35 pins,            +0.207 ns and 18 drivers
          ECO and finish stages, clock leaves    spread 0.624 ns                                over the limit (this
          of every tree                                                                         session's reading)
   R1b    R1's finish database; slew drivers     +0.207 -> +0.207 ns, 49 -> 10 pins             +0.209 ns and 24 drivers
          with 1 ns of slack grow with           (1,438 cells moved)                            (this session's reading)
          neighbours giving way
   R1c    R1's finish database; no neighbour     +0.207 -> +0.207 ns, 49 -> 37 pins             +0.177 ns and 21 drivers
          moves for slews, buffers in gaps                                                      (this session's reading);
          within 80 um                                                                          run 79
   =====  =====================================  =============================================  ==========================

On H the ECO stage's slew pass ended at -0.536 ns by the router's own
extraction, where run 77's had ended at -0.943 ns.

On R0 the ECO stage's database read +0.2035 ns on sign-off's parasitics
(worst ``sym_h_data[24]``), while the router's extraction read -0.520 ns.
The finish stage's last slew pass moved 1,654 cells, one of them 176.7 um,
with only the 1,148 cells under 0.3 ns of setup slack held; a neighbour on
the aligner's path to ``dec1_age_q[31]``, which had 0.525 ns of slack,
moved 88 um, and that path read -0.175 ns at the closure stage. The
closure stage let the cells within 20 um of six grown clock tree cells give
way; the legalizer moved one of them 91.9 um, and sign-off read
``u_solve.u_seq.cyc_d[3][0]`` to a lane's ``acc_im[50]`` at -0.555 ns,
through an a22oi_1 at 0.887 ns and a nand2_1 at 0.594 ns. Its seven clock
pins over 150 ps at tt were pclk registers of the APB request
(``request_wdata[30]`` at 165.13 ps), on a leaf that the closure stage's
clk_core trace does not reach.

On R1 the finish stage held the 52,865 cells under 1 ns of setup slack, and
the closure stage read +0.207 ns with 49 pins over the limit. The drivers
left over it sit in rows that are full round them: of 26 in R1c, none had a
free gap of a buf_4 within 80 um (40 um below 1 ns of slack), and no
route of over 500 um had a gap for a buf_12 within 60 um of it. Letting
neighbours with 1 ns of slack give way (R1b) fixed them before routing, but
the 1,438 cells that moved were routed again and left as many drivers
over the limit elsewhere. R1c is the form of run 79.

4. Changes kept
---------------

* The correlator reads the symbol of each response from the unique word a
  cycle ahead into a register (commit 1aa7de6).
* The ECO stage's marks are read on sign-off's parasitics (747d040).
* A grown cell takes its own place, and a buffer placed far from its aim is
  taken out again (fbfd4b2, a56810e, 37c576f); repeaters and buffers go
  into free gaps (c0fa7cb); cells under 1 ns of setup slack do not give way
  (ff7e639).
* The closure stage traces every memory clock pin on the tree and holds
  leaf drivers' clock pins to 0.23 ns at ss (e015139), on every clock tree,
  and only cells with 1 ns of slack give way to grown tree cells (d57179b).
