.. -----------------------------------------------------------------------------
.. r32_full_flow.rst : committed flow from synthesis to detailed routing
.. -----------------------------------------------------------------------------

Run 32: the committed flow from synthesis to detailed routing
=============================================================

Run 32 ran the flow of commit dcc5ad6 (the floorplan of commit 1ce5514 and the
enable registers of commit 1f49c99; the later commits change documents only)
from empty build folders, synthesis included, with the scripts' four threads.
The committed clock-tree stage stopped on its balance check, so the committed
flow reached placement and the placement stage's global route only. Run 32d
continued from the same placement with copies of the clock-tree and routing
scripts in the build folder, each with its stop turned into a message, to see
the tree, global routing and detailed routing. Figures of run 32d come from
that modified flow and are marked as such.

1. Stages and results
---------------------

The following table gives each stage with its slack at ss. Slack is
clk_core's with ideal clocks at placement and with the built tree afterwards.
Unlike runs 3 to 31, the global-route row of run 32 gives slack on global
routes, not placed slack. Area is that of the standard cells and taps without
fill. Utilization is 54.1% at the start of placement.

.. table:: Stages of runs 32 and 32d

   ====  ===================================  =========  ===========  =========  ===========  ===========
   Run   Stage                                WNS (ns)   TNS (ns)     Hold (ns)  Overflow     Area (um2)
   ====  ===================================  =========  ===========  =========  ===========  ===========
   32    placement                            -6.088     -349.02      +0.355     n/a          1,264,549
   32    global route of the placement stage  -12.859    -1,054.70    not read   8,498        1,264,549
   32    clock tree, stopped                  +0.186     0.00         not read   n/a          not written
   32d   clock tree                           +0.190     0.00         +0.097     n/a          1,443,802
   32d   global route after the tree          -2.993     -19.55       -0.041     10,292       1,443,802
   32d   same, after repair on global routes  -0.467     -67.50       +0.041     10,107       n/a
   32d   detailed route, extracted            -0.614     -76.46       +0.013     n/a          1,486,260
   ====  ===================================  =========  ===========  =========  ===========  ===========

The committed clock-tree stage repaired setup from -6.261 ns on the built tree
to +0.186 ns (34,661 buffers added, 16,914 removed, +3.3% area). It then
found 93 clock sinks later than 3.98 ns and stopped, as the check intends for
an unbalanced tree, without writing its database. Run 32d's log is the same
line for line up to that check. Hold of the routed design is +0.373 ns at ss
and +0.013 ns at ff; setup at ff is +2.745 ns. Placed hold in the shift mode is
-0.198 ns with ideal clocks.

The placed slack is far from run 31's +0.197 ns. Synthesis gave 90,400 cells
against 91,083 for the netlist of runs 20 to 31, and the placement stage's
timing repair ended worse than it began (-7.159 ns), so it was taken back.
The worst placed path runs from the filter's window registers in the middle
band to ``u_filter.u_reader_h.bank_addr[7]``. Registers of
``u_filter.u_reader_h`` lie along the south edge of the die below the south
memories (y under 60 um, x 632 to 1,437 um), five when placed and 21 after
the tree, about 1,200 um from the filter's gate. They and
``u_capture.cap_h_en[2]``, which sits beside them, are the latest clock
sinks of section 2. The cause was not looked into further.

2. Clock tree
-------------

The tree of run 32d was reported by ``flow/clock_report.tcl`` as ``make
clock_report`` calls it, on placed estimates and on the global routes of the
routing stage. The make target itself could not run, since the committed stage
wrote no database. A copy of the report that extracts with the option that
lets timing see the extracted wires also read the detailed routes. The
following table gives clk_core's insertion delay at ss by region, the mean
and then the skew, in ns.

.. table:: Insertion delay and skew at ss, run 32d

   ==========  ===============  ===============  ===============
   Region      Placed           Global routes    Detailed routes
   ==========  ===============  ===============  ===============
   capture     3.568, 1.948     3.947, 2.728     3.734, 2.523
   solve       3.572, 0.536     4.029, 0.760     3.755, 0.714
   filter      3.609, 1.235     3.990, 1.822     3.793, 1.573
   output      3.731, 0.012     4.038, 0.013     3.831, 0.023
   always-on   3.740, 0.712     4.005, 0.711     3.775, 0.611
   all         3.332 to 5.435   3.594 to 6.559   3.337 to 6.173
   ==========  ===============  ===============  ===============

The following table gives the same figures at ff.

.. table:: Insertion delay and skew at ff, run 32d

   ==========  ===============  ===============  ===============
   Region      Placed           Global routes    Detailed routes
   ==========  ===============  ===============  ===============
   capture     1.393, 0.886     1.537, 1.230     1.449, 1.091
   solve       1.435, 0.200     1.611, 0.275     1.496, 0.252
   filter      1.434, 0.589     1.586, 0.888     1.497, 0.774
   output      1.451, 0.019     1.561, 0.022     1.481, 0.028
   always-on   1.433, 0.247     1.544, 0.248     1.437, 0.220
   all         1.298 to 2.223   1.429 to 2.697   1.282 to 2.491
   ==========  ===============  ===============  ===============

At ss, 80 sinks lie above 4.0 ns and 14 below 3.5 ns when placed. On global
routes 8,819 lie above 4.0 ns, and on detailed routes 143 lie above and 22
below. The
latest sinks are ``u_capture.cap_h_en[2]`` (5.435 ns placed, 6.559 ns on
global routes) and the registers of ``u_filter.u_reader_h`` at the south edge
(4.784 and 5.617 ns). The tree misses the insertion window and the skew limit
at ss in every view. The enable pins of the regional gates have the following
slack in the functional mode.

.. table:: Enable slack at the regional gates, run 32d (ns)

   ===============  ==============  ==============  ==============  ==============
   View             Setup at ss     Hold at ss      Setup at ff     Hold at ff
   ===============  ==============  ==============  ==============  ==============
   Placed           5.001 to 6.181  2.044 to 3.385  7.622 to 8.103  0.699 to 1.219
   Global routes    4.767 to 6.078  2.113 to 3.590  7.522 to 8.040  0.741 to 1.301
   Detailed routes  4.979 to 6.153  2.070 to 3.405  7.613 to 8.084  0.713 to 1.225
   ===============  ==============  ==============  ==============  ==============

In the shift mode the placed enable slack is 34.7 ns or more for setup and the
same as above for hold.

3. Regional enables
-------------------

A script in the build folder traced the driver of each regional gate's enable
pin. It failed, as it must, on the placed design of run 20, where the capture
gate's enable comes from an inv_4. In run 32 each of the four enable pins is
driven straight from its register ``u_clocks.gate_enable_q[N]`` (sdfstp), with
no buffer or inverter between, in the placed design, after the tree and in the
routed design. The one other load on each of these nets is the scan input of
the next register in its chain; after the tree that load sits behind a buffer
that the repair added, and the gate's pin stays on the register's own net.
Register and gate lie 7 to 19 um apart when placed and 18 to 22 um apart after
the tree.

4. Overflow
-----------

Both global routes use the routing stage's layer capacities. The placement
stage's route overflows by 8,498 tracks (met1 4,890, met2 1,601, met3 1,855,
met4 152). The route after the tree overflows by 10,292 (met1 5,229, met2
3,155, met3 1,735, met4 173). The following table gives where the overflow lies, from
``flow/overflow_map.py`` in 100 um bins.

.. table:: Overflow by area (tracks)

   ======================================================  ==========  ==========
   Area                                                    Placement   After tree
   ======================================================  ==========  ==========
   middle band east, the solve (x 1,400 to 2,500 um)       5,040       3,396
   middle band west, filter and capture (x 0 to 1,400 um)  956         2,973
   west column channel at the south row channel            1,948       1,480
   east column channel, south half (y 500 to 900 um)       34          1,098
   east row channel between chol0 and ls1                  311         851
   elsewhere                                               209         494
   ======================================================  ==========  ==========

The fullest bins after the tree are (1,600, 900) with 455 tracks, where the
east column channel opens into the middle band, and (1,000, 500) with 420,
where the west column channel crosses the south row channel. After the repair
on global routes 10,107 tracks remained over the adjusted capacity, and the
router reported free tracks on every one of those gcell edges.

5. Detailed routing
-------------------

The routing script of run 32d differs from ``flow/route.tcl`` in three ways.
The stops on overflow and on setup slack print a message and go on, though
the slack stop would not have fired at -0.467 ns. The first detailed route is
capped at 20 iterations and each antenna round's route at 8, and no antenna
round starts after 18 minutes of routing. The database is also written after
the first detailed route. Detailed routing took 97 s and ended with no
violation after starting from 27,608. The antenna check then found no
fault, so no antenna round ran. The routed design has 7,509,968 um of wire
(met1 2,096,520, met2 2,339,252, met3 1,724,585, met4 1,349,611 um) and
1,227,560 vias, and 121,337 fill cells. The router reports 39% of the wire off
the design's tracks.

The sign-off routing check, run afresh on the routed DEF, passed all six of
its items (rules, opens, shorts and the rest) in 666 s with no marker. Its
antenna check failed on 6 nets, each on met4 and 1 to 3% over its ratio, for
example ``net183116`` at ``antload40/A`` (4,252.65 against 4,199.48) and
``net203932`` at ``u_solve.u_seq.g_lane[2].u_lane.b_im_q[11]`` (3,574.64
against 3,486.68), while the routing script's own check had found none. The
sign-off check did not judge the memory inputs, whose LEF in the kit has no
antenna gate area.

6. Run times
------------

The following table gives wall time and peak memory of each stage.

.. table:: Run times

   ==================================  ========  ===========
   Stage                               Time (s)  Memory (GB)
   ==================================  ========  ===========
   synthesis                           11.5      0.51
   floorplan, scan, stitch             8.4       0.25
   global placement                    31.3      1.47
   placement                           9.9       0.83
   placed timing, both modes           2.8       0.53
   global route of the placement       22.1      0.72
   clock tree (stopped)                68.7      2.16
   clock tree, run 32d                 85.5      2.14
   routing to fill, run 32d            167.2     2.83
   clock report, each session          15        1.7
   ==================================  ========  ===========

7. Failed or not run
--------------------

- The committed clock-tree stage stops with 93 sinks after 3.98 ns, so the
  committed flow ends there and ``make clock_report`` and ``make route`` have
  no database to read.
- In a new clock folder the clock-tree stage reads the memory's timing view
  from ``CTS_DIR/lib``, which no rule makes; it only works in ``build/cts``,
  where an older copy lies. Run 32 passed ``MEMORY_LIB`` on the make command
  line to reach the placement folder's copy.
- ``flow/clock_report.tcl`` extracts routed wires without the option that
  hands them to timing, so with ``CLOCK_EXTRACT`` it reports as if there were
  no wires (mean 2.3 ns at ss). Section 2 used a corrected copy.
- The routed slack is from extraction without coupling capacitance.
- Placed slack is -6.088 ns against run 31's +0.197 ns, on a new netlist; only
  one seed was run.
- Hold on the placement stage's global route was not reported.
- The sign-off antenna check fails on 6 nets of run 32d, all on met4 and
  just over the ratio; the routing script's check passed them. The sign-off
  routing check passes.
- Run 32d is not the committed flow: its clock tree is unbalanced and its
  detailed route starts from an overflow of 10,107 tracks.
- No GDS, DRC deck, LVS, power or sign-off timing was run.

Outputs lie in ``build/r32``: ``flow`` and ``synth`` for run 32, ``cts`` for
its stopped clock-tree stage, ``cts_diag`` for run 32d with its reports
(``clock.rpt``, ``clock_global_route_*.txt``, ``clock_routed_*.txt``,
``overflow_map.txt``), ``diag`` for the modified scripts and ``check`` for
the enable trace and the routed timing.
