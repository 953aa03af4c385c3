.. -----------------------------------------------------------------------------
.. r60_leaf_balance.rst : run 60, clk_core leaf drivers sized on routed wires
.. -----------------------------------------------------------------------------

Run 60: clk_core leaf drivers sized on the routed wires
=======================================================

The leaf balance stage (``flow/leaf_balance.tcl``, make target ``balance``)
runs between the routed repair and the finish stage. It reads
``build/cts/eco.odb``, extracts the routed wires at ss, sizes the clk_core
leaf drivers towards a mean sink arrival of 3.75 ns on sign-off's scale,
routes the changed nets again and writes ``build/cts/balance.odb``, which the
finish stage reads. It was developed on run 56's routed database (commit
950e09c) and run on two others, listed in section 4.

1. Cause
--------

Run 56 (release 1.0) read the clk_core sinks from 3.559 to 4.326 ns on
sign-off's SPEF at ss, mean 3.911 ns, with 3,462 of 17,595 sinks over
4.0 ns. The clock stage balances on placement estimates, and extraction then
moves each leaf by a different amount. The same database was read three ways
(ss, no derates): sign-off's SPEF of the final database, the flow's own
extraction of the final database, and the flow's extraction of eco.odb. The
following table gives the differences per leaf driver (2,527 leaves, ns).

.. table:: Run 56, sign-off SPEF less the flow's extraction, per leaf

   ======================================  ======  =====  ======  ======
   Comparison (mean sink arrival)          mean    rms    least   most
   ======================================  ======  =====  ======  ======
   finish stage (final less eco.odb)       -0.004  0.001  -0.006  +0.002
   sign-off less eco.odb, ss               +0.084  0.025  +0.014  +0.182
   leaf stage alone, ss                    -0.004  0.003  -0.016  +0.020
   length model's residual, ss             0       0.011  -0.025  +0.040
   sign-off less eco.odb, ff               -0.108  0.017  -0.138  -0.049
   length model's residual, ff             0       0.010  -0.022  +0.062
   ======================================  ======  =====  ======  ======

The finish stage leaves the clock as it is, and the leaf stage is extracted
alike. The error builds up above the leaf drivers and grows with the routed
clock wire between the port and the leaf (correlation 0.91), by 23.7 ps
for each millimetre, less 37 ps. The region means differ for that reason
(output 0.029 ns, capture 0.058, filter 0.079, solve 0.099). At ff the
flow reads the slow corner's wires, so it reads later than sign-off, by
14.1 ps for each millimetre plus 36 ps. Adding the via resistances of the
technology LEF to the flow's extraction moved the offset by 5 ps only.

2. Method
---------

The stage measures each leaf driver's mean sink arrival at ss without
derates, adds the offset of its routed clock wire, and tries every size of
its kind: clkbuf_2, 4, 8 and 16 for leaf buffers, sdlclkp_1, 2 and 4 for
local gates. The following table gives the settings.

.. table:: Settings of the leaf balance stage

   ==================  ==========  =============================================
   Setting             Value       Reason
   ==================  ==========  =============================================
   aim                 3.75 ns     middle of the 3.5 to 4.0 ns window, sign-off scale
   conversion, ss      23.7 ps/mm  run 56, residual 10.5 ps rms
                       -37 ps
   dead band           20 ps       leaves nearer the aim are not tried
   gain                2%          of the squared error of the leaf's net
   hold floor          0.05 ns     the finish stage's hold margin
   setup floor         0.10 ns     the routed repair's setup aim
   setup cost          20 ps       95th percentile of the conversion's error
   ==================  ==========  =============================================

A size changes the leaf's input load, so every other leaf on the same net
moves too. Each trial is judged by the squared error of all sinks on that
net, with the other leaves read at their inputs, and a size is taken for a
gain of 2% at least. Leaves are tried latest or earliest first, in two
passes.

A later leaf helps setup into its registers and costs setup out of them,
and the reverse holds for hold. Each leaf keeps the worst setup and hold
slack (derated, worst of ss and ff) of its registers' data pins and outputs,
which a move shifts by its change in arrival. A move is refused if it takes
a hold slack below 0.05 ns, or further down where it already lies below, or
if it costs a setup slack more than 20 ps where the slack ends below 0.10 ns.
The limit of 20 ps is the conversion's 95th percentile error, so no move
pays setup for a gain that the conversion cannot resolve. The ss change is
also applied at ff, where it is smaller, so hold at ff is judged with
margin. After routing, the stage fails if hold ends below the lower of its
earlier value and 0.05 ns, or setup more than 20 ps below the lower of its
earlier value and 0.10 ns.

A size must fit the gap between the leaf's neighbours in its row, so no
other cell moves: the leaf keeps its place or slides left within its gap.
Only the resized leaves' input and output nets are routed again, inside an
incremental global routing session, then by the detailed router. The stage
then extracts again and reports.

3. What the sizing can reach
----------------------------

The late end of the window is set above the leaf drivers. On run 56's
eco.odb, the 200 latest clkbuf_8 leaves (a median of 12 other leaves on
their net) were given each faster driver in turn, alone, on the extracted
wires. The following table gives the median change in arrival (ns).

.. table:: Run 56, faster drivers for the 200 latest leaves

   ==========================  ===========  ===================  ==============
   Driver                      leaf itself  each other leaf      whole net
   ==========================  ===========  ===================  ==============
   clkbuf_16                   -0.020       +0.0026              +0.012
   clkinv_4 then clkinv_8      -0.051       +0.0048              +0.006
   ==========================  ===========  ===================  ==============

The last column gives the leaf's change when every leaf on its net takes
the same driver. A stronger driver's input load costs its net about as much
as it gains, so sizing cannot bring the mean down, and it helps the latest
sinks only where they share a net with earlier ones. The inverter pairs were
measured with no wire between the two cells, and a new cell on a net puts
that net back on placement estimates in the timer, so a pair cannot be
judged on extracted wires as the sizes are. Pairs are not in the stage.

4. Results
----------

The stage of commit 3a8c48a was run on three routed databases: run 56's
eco.odb (commit 950e09c), a routed database of commit 46a9796 whose routed
repair carried a slew margin of 20% that is not committed, and the flow of
this branch from synthesis (commit 6573287, whose stages up to the routed
repair are those of 46a9796). The figures of sections 4.1 and 4.2 are the
stage's own report: ss without derates on the flow's extraction, converted
to sign-off's scale by the length model, and slack with derates. Section 4.3
reads sign-off's SPEF. The stage's later commit (0dcaab7) measures each
gap again as the sizes are made and drops a size that no longer fits; it
gave the same figures on run 56 and dropped none.

4.1 Run 56
~~~~~~~~~~

The following table gives run 56's sinks, converted to sign-off's scale
(ns), before and after the stage.

.. table:: Run 56's eco.odb, sinks on sign-off's scale

   ==========  ======  =====================  =====================  ===============
   Region      Sinks   before min/mean/max    after min/mean/max     over 4.0 ns
   ==========  ======  =====================  =====================  ===============
   capture     2,500   3.661 / 3.822 / 4.122  3.667 / 3.822 / 4.121  36 / 36
   solve       6,329   3.726 / 3.962 / 4.284  3.727 / 3.961 / 4.288  2,269 / 2,269
   filter      8,391   3.693 / 3.907 / 4.312  3.718 / 3.906 / 4.312  1,254 / 1,250
   output      202     3.690 / 3.845 / 4.017  3.729 / 3.849 / 4.017  24 / 22
   always-on   173     3.522 / 3.795 / 3.978  3.589 / 3.809 / 3.978  0 / 0
   all         17,595  3.522 / 3.913 / 4.312  3.589 / 3.912 / 4.312  3,583 / 3,577
   ==========  ======  =====================  =====================  ===============

On the flow's own scale the same sinks read 3.414 to 4.163 ns before
(spread 0.749 ns) and 3.480 to 4.164 ns after (0.684 ns). Sign-off read
3.559 to 4.326 ns (mean 3.911 ns) on the final database before the stage,
where the conversion gives 3.522 to 4.312 ns (mean 3.913 ns).

4.2 Commit 46a9796 and the flow of this branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following table gives the routed database of commit 46a9796, whose tree
came out later than run 56's.

.. table:: Commit 46a9796's eco.odb, sinks on sign-off's scale

   ==========  ======  =====================  =====================  ===============
   Region      Sinks   before min/mean/max    after min/mean/max     over 4.0 ns
   ==========  ======  =====================  =====================  ===============
   capture     2,500   3.892 / 4.061 / 4.402  3.892 / 4.060 / 4.402  1,975 / 1,972
   solve       6,329   3.828 / 4.085 / 4.548  3.828 / 4.085 / 4.485  4,996 / 4,970
   filter      8,391   3.691 / 4.116 / 4.610  3.736 / 4.116 / 4.610  7,364 / 7,363
   output      202     3.870 / 4.026 / 4.227  3.870 / 4.026 / 4.227  105 / 101
   always-on   216     3.555 / 4.094 / 4.424  3.581 / 4.090 / 4.425  165 / 157
   all         17,638  3.555 / 4.096 / 4.610  3.581 / 4.095 / 4.610  14,605 / 14,563
   ==========  ======  =====================  =====================  ===============

The following table gives the stage's report on the flow of this branch on
the flow's own scale (ns), at ss and at ff (read with the slow corner's
wires).

.. table:: Flow of commit 6573287, sinks on the flow's extraction

   ==========  =====================  =====================  ==============  ==============
   Region      ss before              ss after               ff before       ff after
   ==========  =====================  =====================  ==============  ==============
   capture     3.833 / 3.994 / 4.312  3.833 / 3.993 / 4.312  1.558 to 1.836  1.558 to 1.836
   solve       3.742 / 3.992 / 4.422  3.744 / 3.992 / 4.356  1.531 to 1.873  1.531 to 1.845
   filter      3.588 / 4.026 / 4.442  3.633 / 4.026 / 4.442  1.515 to 1.889  1.531 to 1.889
   output      3.845 / 4.001 / 4.202  3.845 / 4.001 / 4.202  1.545 to 1.682  1.545 to 1.682
   always-on   3.446 / 4.019 / 4.366  3.472 / 4.015 / 4.366  1.515 to 1.839  1.524 to 1.839
   all         3.446 / 4.009 / 4.442  3.472 / 4.009 / 4.442  1.515 to 1.889  1.524 to 1.889
   ==========  =====================  =====================  ==============  ==============

The following table gives the stage on each database (slack derated, flow's
extraction, worst of all path groups).

.. table:: Leaf balance stage, before and after

   ===========================  ====================  ====================  ======================
   Item                         run 56 (950e09c)      46a9796               6573287 (own flow)
   ===========================  ====================  ====================  ======================
   leaf drivers                 2,527                 2,549                 2,549
   resized                      338                   85                    86
   to clkbuf_2 / 4 / 16         268 / 44 / 19         58 / 5 / 19           59 / 5 / 19
   to sdlclkp_1                 7                     3                     3
   moves refused for slack      21                    22                    24
   nets routed again            553                   164                   166
   routing violations           0                     0                     0
   stage run time (4 threads)   146 s                 164 s                 167 s
   spread, sign-off scale       0.790 to 0.723        1.055 to 1.029        1.055 to 1.029
   mean, sign-off scale         3.913 to 3.912        4.096 to 4.095        4.095 to 4.095
   setup WNS at ss              -0.145 to -0.149      -0.528 to -0.530      -0.518 to -0.536
   setup TNS                    -8.466 to -8.032      -204.317 to -205.734  -215.695 to -216.509
   setup WNS at ff              +2.642 to +2.642      +2.667 to +2.667      +2.687 to +2.687
   hold WNS at ss               +0.455 to +0.472      +0.399 to +0.399      +0.399 to +0.399
   hold WNS at ff               +0.086 to +0.086      +0.085 to +0.078      +0.082 to +0.078
   ===========================  ====================  ====================  ======================

4.3 Sign-off's SPEF, flow of this branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow of this branch was taken through the finish stage twice, from
balance.odb and, for comparison, from eco.odb, and each final DEF was read
by ``signoff run signoff/xpic.toml --only lock,design,placement,slack``
(commit 6573287). The sinks were then read on sign-off's ss and ff SPEF
without derates. The following table gives them by region (ns).

.. table:: Flow of commit 6573287, sinks on sign-off's SPEF, without and with the stage

   ==========  ======  =====================  =====================  ===============
   Region      Sinks   without min/mean/max   with min/mean/max      over 4.0 ns
   ==========  ======  =====================  =====================  ===============
   capture     2,500   3.891 / 4.059 / 4.427  3.890 / 4.057 / 4.426  1,958 / 1,953
   solve       6,329   3.828 / 4.082 / 4.581  3.828 / 4.082 / 4.490  4,998 / 4,969
   filter      8,391   3.703 / 4.116 / 4.614  3.745 / 4.116 / 4.615  7,706 / 7,705
   output      202     3.872 / 4.024 / 4.224  3.872 / 4.024 / 4.223  105 / 105
   always-on   216     3.630 / 4.125 / 4.435  3.652 / 4.120 / 4.435  166 / 166
   all         17,638  3.630 / 4.095 / 4.614  3.652 / 4.095 / 4.615  14,933 / 14,898
   ==========  ======  =====================  =====================  ===============

The following table gives the figures of the two sign-off runs, with skew
taken as the latest sink less the earliest.

.. table:: Flow of commit 6573287, sign-off without and with the stage

   ===============================  ====================  ====================
   Item                             without               with
   ===============================  ====================  ====================
   skew at ss (ns)                  0.985                 0.963
   skew at ff (ns)                  0.346                 0.330
   setup at ss, worst (ns)          -0.714                -0.718
   ends missing setup               620                   627
   setup, total (ns)                -86.84                -87.30
   recovery at ss, worst (ns)       -0.308                -0.308
   hold, worst (ns)                 +0.0509               +0.0509
   ===============================  ====================  ====================

.. code-block:: text

   with the stage, commit 6573287
   FAIL  slack  45 of 48 items passed, 276 s
     fail recovery/func/ss_100C_1v60: -0.30829 ns, u_clocks.u_rst_core.stage2_q to
          u_filter.u_reader_v.bank_en[3]/RESET_B; 7 of 2459 endpoints miss
     fail output_setup/func/ss_100C_1v60: -0.01227 ns, to sym_h_valid
     fail setup/func/ss_100C_1v60: -0.71784 ns, u_filter.u_reader_v.index_q[1] to
          u_filter.u_reader_v.bank_addr[12]/D; 627 of 49006 endpoints miss

On this tree the conversion of section 1 read the leaves' mean arrival at ss
within 1 ps on average, 13 ps rms, 24 ps at the 95th percentile and 81 ps
at most; at ff it put them 22 ps too late on average (11 ps rms). On the
flow's extraction converted, the stage's final database read 3.580 to
4.609 ns where sign-off read 3.652 to 4.615 ns.

5. What failed and what is open
-------------------------------

* The mean stays where the tree above the leaves puts it (3.912 ns on run
  56, 4.095 ns on commit 6573287), well above the aim of 3.75 ns. The stage
  raises the earliest sinks by slowing their leaves, and moves the latest
  only where a late leaf shares its net with early ones (solve on commit
  6573287, 4.581 to 4.490 ns on sign-off's SPEF). Skew at ss fell by 22 ps
  on sign-off's SPEF, at a cost of 4 ps of setup.
* The conversion misses the earliest sinks by up to 80 ps on a new tree
  (3.580 against 3.652 ns), and its ff offset is 22 ps off there. Its
  coefficients come from run 56 alone.
* Sized for each leaf alone (first trial), 1,671 leaves were resized, most
  of them to clkbuf_16, and the mean came out 13 ps later. The stage has
  judged each trial by its whole net since.
* With the neighbours free to give way within 15 um, 614 resized leaves
  moved 4,781 cells, 10,109 nets were routed again and setup at ss fell from
  -0.145 to -0.441 ns, which the stage's own check stopped. With every other
  cell locked, the legalizer put larger leaves up to 2.3 mm away, and hold
  fell to -8.1 ns. Sizes now have to fit their gap.
* The stage's closing check of setup and hold stopped both of those trials,
  and check_placement stopped on a leaf moved onto its neighbour in
  balance.odb. The check of routing violations has not been seen to fail.
* On commit 6573287 the flow's setup fell by 18 ps (-0.518 to -0.536 ns),
  close to the closing check's 20 ps, although no single move may cost
  more than 20 ps; sign-off read 4 ps. Costs of moves at both ends of one
  path add up, and the check then stops the flow rather than undoing moves.
* Inverter pairs are measured (section 3) but not built into the stage.
* The shift mode is not judged here; the finish stage repairs its hold.
