.. -----------------------------------------------------------------------------
.. c01_clock_tree.rst : clock tree, its balance and the first global routes
.. -----------------------------------------------------------------------------

Runs c1 to c5: clock tree and global routing after it
=====================================================

These runs built the clock trees on one placed database, that of run r20
(commit e883f63: placed clk_core WNS -0.079 ns with ideal clocks, global-route
overflow 17,400 at the flow's flat layer adjustment of 0.2), copied into the
clock folder. Runs c1 to c4 used the clock scripts before their commit. Run c5
was made with commit 1efb565 and the routing stage before its commit, and
repeated with the same figures by ``make cts route`` at commit 49f5ae3. Insertion delay and skew are those of
``flow/clock_report.tcl``: clk_core arrival at every flop and memory clock
pin, on placed wire estimates, without derates. Slack is at ss with 5% OCV on
the same estimates, hold at ss and ff.

1. Trunk and regions
--------------------

The clock enters at x = 935.9 um on the north edge, at the east side of the
100 um channel between the two north macro columns. A clkbuf_16 sits at the
top of the channel and the wire runs 930 um down it to the mouth at the
middle band. The regional gates went to the centroids of their units' named
cells, as the following table gives, each with its enable register beside
it.

.. table:: Regional gates as placed

   ========  =============  ======================  =================================
   Region    Named cells    Gate at (um)            Enable path
   ========  =============  ======================  =================================
   capture   3,498          (802.2, 1381.8)         register, inv_1, inv_4
   solve     6,157          (1942.6, 1313.8)        register
   filter    8,148          (566.7, 1240.3)         register
   output    202            (1579.2, 1071.7)        register
   ========  =============  ======================  =================================

The capture region's enable reaches its gate through a pair of inverters that
synthesis left after ``region_on[0]``; the two inverters are placed between
register and gate, so the wire stays short, but the enable is not driven by
the register alone.

2. Skew spent on timing
-----------------------

Run c1 split the trunk at the mouth into three branch buffers placed near
their gates, and let the tree builder work with its defaults. Inside each
region it spent skew on data paths:

.. code-block:: text

   3.282  always_on  u_clocks.u_rst_core.stage1_q$_DFF_PN0_/CLK
   4.219  filter     bank_h2.rdata1\[17\]$_DFFE_PP_/CLK
   4.235  filter     bank_h2.u_macro/clk1

A bound on skew (run c2, ``-max_skew 0.3``; 0.5 gave the same tree) held the
regions within 0.2 to 0.4 ns but built deeper trees, 0.3 ns later on average,
so the insertion delay went above the window. Building without the data paths
(``-no_timing``) gave no skew on purpose and a tree 0.2 ns later than run c1.

3. Shorter trunk
----------------

The branch buffers cost a stage: the split buffer drove three long wires
(0.30 pF, 0.46 ns slew) and each branch buffer 0.5 ns more. In run c3 three
clkbuf_16 stand side by side at the mouth and each drives one branch, west
(capture and filter gates), east (solve and output gates) and always-on,
whose net gets its own tree. The regional gates' clock pins then arrive at
0.87 to 1.07 ns. The output and always-on branches are brought up to the
slowest region's mean with clkbuf_2 cells in front of their gate or branch
buffer (seven for output, none or one for always-on).

4. Repair on the built tree
---------------------------

With setup repair by sizing alone, as at placement, run c3 ended at -0.358 ns
on the solve lanes' product and accumulate registers. Run c4 let the repair
buffer as well (``repair_timing -setup -skip_pin_swap``). It was not taken
back, and it ended at +0.249 ns with 20,083 buffers added and 4,568 removed
(+0.3% area). Its global route also overflowed less.

5. Late sinks
-------------

In run c4 the tree builder left single memory clock pins up to 0.33 ns behind
their region (bank_v3 clk1 at 4.052 ns). Run c5 moves any sink later than
3.98 ns one buffer, or two inverters, up its tree, once after the balance and
again after the repair's larger registers have loaded the leaves; six sinks
moved, each by 0.25 to 0.35 ns.

.. table:: Clock figures and placed slack of the deciding runs

   ===  ===============================  =============  ========  ========  ========  =========
   Run  Change                           ss range (ns)  ss skew   ff skew   WNS (ns)  hold (ns)
   ===  ===============================  =============  ========  ========  ========  =========
   c1   trunk, branch buffers, default   3.282-4.235    0.954     0.437     -0.438    +0.098
   c2   ``-max_skew 0.3``                3.896-4.492    0.596     0.288     -0.284    +0.099
   c3   split at the mouth, no_timing    3.512-4.052    0.540     0.239     -0.358    +0.094
   c4   repair with buffering            not measured   n/a       n/a       +0.249    +0.098
   c5   late sinks moved                 3.522-3.980    0.457     0.210     +0.275    +0.090
   ===  ===============================  =============  ========  ========  ========  =========

Run c5 gives at ss, by region, the following figures (mean, then skew):
capture 3.728 and 0.340, solve 3.723 and 0.322, filter 3.722 and 0.364,
output 3.856 and 0.007, always-on 3.774 and 0.425 ns. At ff the mean is
1.484 ns and every region lies within 1.387 and 1.597 ns. Enable slack at
the regional gates is 2.2 to 6.0 ns at ss and 0.8 to 8.0 ns at ff in the
functional mode, and positive in the shift mode. The full report is
``build/cts/reports/clock.rpt``.

6. Global routing
-----------------

The routing stage sets the layer adjustments of the machine's notes for a
flat block with memories (met1 0.45, met2 0.35, met3 and met4 0.10).

.. table:: Global routing after the tree

   ===  ==================  ========  ========  =========
   Run  Adjustment          Overflow  WNS (ns)  Hold (ns)
   ===  ==================  ========  ========  =========
   c3   0.45/0.35/0.1/0.1   36,667    -1.468    -0.277
   c3   0.2 on all          19,378    -1.270    -0.116
   c4   0.45/0.35/0.1/0.1   17,851    -0.773    -0.140
   c5   0.45/0.35/0.1/0.1   19,199    -0.775    -0.075
   ===  ==================  ========  ========  =========

Run c5's overflow lies, per 100 um bin, in the east strip beside chol0 and
ls1 (x 2,400 to 2,530 um, y 1,500 to 1,900 um, up to 1,420 tracks a bin), in
the solve lanes of the middle band (x 1,600 to 2,300 um) and in the row
channel between chol0 and ls1 (y 2,000 um). The router reads it as closable
(6% of the die above capacity, 0.5 tracks short per crowded gcell), but the
stage stops before antenna repair and detailed routing while any overflow
remains, and writes the map to ``build/cts/reports/overflow_map.txt``.

7. Clock on global routes
-------------------------

The same report, read on run c5's global routes (``CLOCK_GUIDES``), shows the
tree 0.4 to 0.7 ns later than the placed estimates said, and outside the
window at ss, as the following table gives.

.. table:: Run c5 clock figures on placed estimates and on global routes

   ==========  ============================  ============================
   Region      ss placed: mean, skew (ns)    ss global routes: mean, skew
   ==========  ============================  ============================
   capture     3.728, 0.340                  4.193, 0.337
   solve       3.723, 0.322                  4.459, 0.484
   filter      3.722, 0.364                  4.102, 0.800
   output      3.856, 0.007                  4.230, 0.009
   always-on   3.774, 0.425                  4.224, 0.652
   all         3.522 to 3.980, 0.457         3.854 to 4.747, 0.893
   ==========  ============================  ============================

At ff the global routes give 1.540 to 1.923 ns (skew 0.382 ns), within the
0.6 ns limit. The largest part of the change lies in the solve region and on
the east branch: the east split buffer drives 0.46 pF on global routes (0.7
ns slew) against about 0.15 pF estimated, because the branch wire detours
around the crowded middle band. Enable slack stays 2.4 ns or more at ss and
0.9 ns or more at ff.

Four further trials, none kept, looked for a lower tree on global routes:
clock nets on met3 and met4 only (solve mean 4.722 ns, worse), a non-default
rule on every clock level (4.306 ns overall, worse, overflow 17,146), a
higher slew aim (``-load_ratio 0.8``, the same means when placed), and the
split moved from the mouth to the centroid of the four gates, which added a
trunk stage and put the placed mean at 4.22 ns. A trial that built its own
taps below the large regional gates and let the tree builder build only the
nets below them did not converge: the balance ran away to arrivals of 7 to
14 ns and the run was stopped after 34 minutes. The clock stage now stops
with an error when more than 64 sinks are late, rather than moving them.

Not run or not checked
----------------------

Detailed routing, antenna repair and fill were not run from a route without
overflow, so no DRC count exists. One smoke run of the routing script's later
steps, with the overflow stop lifted, the flat 0.2 adjustment and a 900 s
limit on detailed routing, went through to fill (944 s, 2.6 GB) and left 878
router violations and 961 nets over the antenna rule; it checked the script,
not the design, and the antenna rounds were added after it. Insertion delay and skew rest on placed
estimates and the typical-only memory model; on global routes they leave the
window (section 7), so the balance has to be redone on routed parasitics once
the overflow is gone. The clk_smp and pclk trees
(skew 48 and 13 ps by the tree builder) were not measured by the report.
