.. -----------------------------------------------------------------------------
.. r65_finish_trials.rst : slew and antenna trials on run 64's routed design
.. -----------------------------------------------------------------------------

Run 65: slew and antenna on the routed design
=============================================

Run 64 (``make signoff`` from a clean clone of commit ea7798b) met setup and
hold in both modes at every corner and failed two classes of sign-off:
169 pins over the 0.5 ns slew limit at ss (2 at tt, none at ff)
and one net over the antenna rule. Run 65 finds the causes and tries fixes
on the routing stage's database of the same flow. The machine was replaced
between the two; the flow rebuilt at commit 4c75eff (flow scripts as at
ea7798b) reproduced run 64's sign-off figures exactly (setup +0.0636 ns,
hold +0.1055 ns, the same 169 pins and the same antenna net), so every trial
below starts from run 64's own database.

Each trial re-ran the finish stage (and, where named, the routing stage's
repair, flow/eco.tcl) at four threads, and was judged by
``signoff run signoff/xpic.toml --only slack,electrical,antenna`` on the
result, each in its own folder.

1. Causes
---------

Slew. The flow's own extraction at the end of the finish stage reads 178
pins over 0.5 ns at ss on 75 nets, against sign-off's 169, so the flow sees
them. They come from two places.

* The shift-mode hold rounds of the finish stage add delay cells on the
  APB request_wdata and request_word to wdata_q and word_q paths. These
  paths met hold before the rounds (wdata_q[2]: +0.044 ns at ff in the
  shift mode) but under the rounds' 0.05 ns margin. The rows round the
  register fields are 97 to 98% full (40 um windows round wdata_q), so
  the rounds put the delay cells 230 to 360 um off the 41 um between the
  two registers. A request register (sedfxtp_1) then drives that detour
  with a 0.82 to 0.93 ns edge, and the delay cell drives it back: 105 of
  sign-off's 169 pins, on 36 nets.
* The routing stage's repair leaves repeaters of long routes (load_slew*,
  buf_1 to buf_6), a few gates and the scan enable's repeaters over the
  limit: its limits pass would have taken the flow's count of pins at or
  over the limits from 253 to 82 for 0.04 ns of setup and was undone, and
  its later rounds keep setup first. Twelve pins are clock pins of the
  clk_core tree (clock gates, leaf drivers, twins, 0.50 to 0.62 ns) and
  two of the clk_smp tree (0.504 ns).

Antenna. Sign-off fails net181629 on met3 at bank_h0.u_macro/addr1[4]
with a side ratio of 3,061 against 400; the router's check reads 3,073
against 4,026 on the same net, with the diffusion of its driver (a
bufbuf_16). The net leaves the memory pin on a met3 stub, drops to met2
for 89 um along the memory's edge, climbs to a 113 um met3 piece and drops
again, at the far end, to the driver. At the met3 step all of these pieces
exist, and the driver joins the met3 piece through met2 and met1.

The same check as sign-off's, run by hand on sign-off's own DEF of the
layout with the same LEFs, gives:

.. table:: Sign-off's antenna check on edited copies of net181629

   ====  ==========================================================  ==========  ========
   Copy  Route of net181629                                          Side ratio  Allowed
   ====  ==========================================================  ==========  ========
   T0    as routed                                                   3,061       400
   T1    as routed, the via-only paths joined to their met2 segment  3,061       400
   T3    the 89 um met2 piece at the pin drawn on met3 instead       5,421       4,026
   ====  ==========================================================  ==========  ========

In T3 the check credits the driver's diffusion; in T0 and T1, where the
driver is joined to the gate's met3 through the met2 piece, it does not,
though at the met3 step that piece exists. The check credits a driver only
where it reaches it from the gate's own piece through lower layers. That
reading is stricter than the layout's charge paths and stands in
signoff/pending as a ``tool:`` row; the router's check with sign-off's gate
areas stands in for it (``make antenna_check``, whose failing case gives
the memory inputs a tenth of their gate area and must fail).

2. Trials
---------

.. table:: Finish-stage trials on run 64's routed database (sign-off at ss)

   =====  ===============================================================  ========  =====  =====  =====  ===============
   Trial  Change                                                           Setup ns  Slew   Slew   Slew   Antenna net
                                                                                     ss     tt     ff
   =====  ===============================================================  ========  =====  =====  =====  ===============
   64     none                                                             +0.064    169    2      0      net181629
   X1     limits pass of the routed repair after the hold rounds, in the   -0.512    90     48     3      net181629
          shift-mode session, scan controls free, 10% slew margin
   V1     delay cells over 40 um off their path moved beside their loads,  +0.033    127    2      0      net181629
          neighbours free, hold repaired again
   V1b    the same beside their drivers                                    not run   (28 cells still over 40 um off,
                                                                                     one 243 um: no room nearer)
   V2     V1, and bridges on every memory input net that a gate area of    +0.033    130    3      0      net188589
          0.0052 um2 puts over the rule (322 nets, 84 left)
   V3     repair_design in the shift-mode session, 10% slew margin, and    -1.835    127    15     2      net188589
          V2's bridges
   V4     drivers of nets over 0.5 ns on the flow's extraction given a     +0.009    37     2      1      net181629
          cell of at least twice the drive (73), neighbours free, hold
          repaired again
   V5     V4 with every other cell locked                                  the route failed: 21 buffers without access,
                                                                           35 cells moved over 12 rows, one by 2,281 um
   =====  ===============================================================  ========  =====  =====  =====  ===============

* X1 and V3 repair by the timer of the finish stage's session, which holds
  the shift mode alone (40 ns test clock): the functional mode's setup is
  not seen there, and V3's repair_design rebuilt an input port buffer
  (input168213) into a 1.49 ns edge.
* V1 and V1b do not find the delay cells room: the legalizer puts them back
  up to 243 um off, since the rows round both registers are full.
* V2's bridges cured net181629 and made the same fault on net188589, where
  the bridge lifts a met2 run to met3 between the memory pin and the
  driver: the pattern of the tool reading above.
* V4 takes 132 of the 169 pins at ss, all the APB ones among them, and
  keeps setup met, but at +0.009 ns: neighbours of resized drivers moved by
  up to 17 um on the worst paths of the aligner (in_h_valid_q to
  dec1_start_q) and the correlator, which lost 0.055 ns.

The routing stage's own trials of the ECO (flow/slew_eco.tcl) in the
functional mode's session, and the trials that combine the two stages:

.. table:: Routing-stage trials (flow's own timing at ss, pins at or over the limits as the routed repair counts them)

   =====  ===============================================================  =======  =====  ===========  ==========
   Trial  Change                                                           Drivers  Cells  Setup ns     Pins at or
                                                                           changed  moved  before/after over limits
   =====  ===============================================================  =======  =====  ===========  ==========
   V6     ECO at 0.45 ns ahead of the repair rounds                        207      1,922  -0.136 /     253 / 243
                                                                                           -0.456
   V7     ECO at 0.48 ns after the rounds, two more rounds                 58       388    -0.141 /     75 / 28
                                                                                           -0.229
   V8     V7, drivers within 0.3 ns of setup slack left, and cells         53       386    stopped: a buffer behind a
          within 0.3 ns held in place                                                      largest-size driver had no
                                                                                           pin access among held cells
   V9     V8 without buffers (a largest-size driver is left)               41       271    -0.141 /     75 / 29
                                                                                           -0.152
   V11    V9, the routing stage marking cells within 0.3 ns of setup       41       271    -0.141 /     75 / 29
          slack in the database for the finish stage                                       -0.117
   =====  ===============================================================  =======  =====  ===========  ==========

.. table:: Combined trials, judged by sign-off

   =====  ===============================================================  ========  =====  =====  =====
   Trial  Change                                                           Setup ns  Slew   Slew   Slew
                                                                                     ss     tt     ff
   =====  ===============================================================  ========  =====  =====  =====
   64     none                                                             +0.064    169    2      0
   V10    finish stage only: the ECO on the nets of its new cells (45      -0.051    74     2      0
          drivers), neighbours free
   V9     routing stage as in V9 above, finish stage as V10                +0.023    44     1      0
   V11    V11 above, finish stage as V10 holding the marked cells          +0.041    55     1      0
   V12    V11, the finish stage's ECO in two passes, the second on the     +0.041    50     1      0
          nets of the cells the first changed (11 more drivers)
   =====  ===============================================================  ========  =====  =====  =====

Hold stayed between +0.104 and +0.109 ns at ff in every trial. V10 shows
why cells near the worst slack must be held: a move of 0.92 um of two
gates of the correlator's worst path (u_solve.u_corr.response_k_q[3] to
hold_im_q[79]), beside the APB register fields, and the routes again took
0.115 ns from it.

3. Fix taken
------------

V12 is the flow of commit 9f4c9cf. Each driver of a net over 0.48 ns at
ss, after the routing stage's repair rounds, gets a cell of its own kind
with at least twice the drive, unless it or a driver of one of its inputs
lies within 0.3 ns of setup slack (flow's own timing, which reads about
0.2 ns under sign-off here); cells within 0.3 ns are marked in the
database and held in place while the changed cells are legalized, and two
more repair rounds follow. The finish stage, after its shift-mode hold
rounds, does the same in two passes on the nets of its new cells and of
the cells that it changed, at 0.45 ns, holding the marked cells, and
repairs hold once more.

Left at ss in V12 (50 pins): 13 clock pins of the clk_core and clk_smp
trees, which the ECO leaves to the tree's own stages; 4 pins of the scan
enable's repeaters, already buf_12; drivers already of the largest size of
their kind (buf_12,
buf_16, clkbuf_16, inv_12) on long routes, which would need a repeater on
the route; and drivers near the worst setup slack, which the ECO leaves.
The clock pins would need the clock stage's net split and slew cap to
allow for what the routed wires add over its estimates, which changes the
tree; that was not tried in run 65.
