.. -----------------------------------------------------------------------------
.. r58_control_trees.rst : scan enable leaves and synchronized reset trees
.. -----------------------------------------------------------------------------

Run 58: scan enable leaves and synchronized reset trees
=======================================================

The placement stage builds buffer trees for scan_en and scan_mode, whose
leaves take at most 20 loads within 90 um. Run 58 extends those trees to the
three synchronized resets and makes the leaf limit hold on the final
database. The flow ran once from the placement of commit fbaca84 to the final
database at commit 6aa9075 (four threads, stages alone, no ``make signoff``).
The same flow at commit fbaca84 is the baseline. Sign-off's run 56 (commit
950e09c) is the last whole sign-off.

1. Cause
--------

Sign-off of run 56 read 25 scan enable pins at up to 0.697 ns at ss against
the 0.5 ns limit, all on scan_en_tree_0_1150 by the APB bus. That leaf held 2
loads after placement and 25 after the clock stage, with one 716 um away.
The clock stage's mend moved every load further than 90 um from its leaf to
the nearest leaf of its tree, whatever that leaf already drove, and 14
leaves of run 56 ended over 20 loads. The same stage's legalization also
moved leaf buffers themselves: scan_en_tree_0_1000 went 600 um from its
loads.

The synchronized core reset reached its 2,358 flops through a chain grown by
repair. Sign-off's worst recovery path of run 56 at ss runs from
u_clocks.u_rst_core.stage2_q through the bypass multiplexer, two inverters of
synthesis and 24 load_slew and rebuffer cells, 7.38 ns from the flop's output
to u_capture.since_h_q[13]:

.. code-block:: text

   run 56, commit 950e09c, func, ss_100C_1v60
   u_clocks.u_rst_core.stage2_q$_DFF_PN0_/Q       4.6902
   _075422_/X (mux2_2)                            5.0463
   load_slew180167 ... rebuffer202451 (24 cells)
   u_capture.since_h_q[13]$_DFFE_PP0P_/RESET_B   12.0672
   slack (MET)                                    1.1442

2. Fix
------

* Every net of a reset network (the synchronizer's output, the bypass
  multiplexer and the buffers and inverters after it) is held from the start
  of placement. A net with more than 20 loads gets a planned tree once the
  loads are legalized. It is clustered from the loads up (20 within 90 um,
  then 8 within 300 um, then 8), and built from the root down, each buffer
  at the point of its loads' bounding box nearest to the buffer above it,
  with repeaters every 300 um. Buffers are sized for 0.35 ns at ss and held
  by dont_touch. Shorter reset nets are left to repair.
* Logic that takes a reset as data (the ready and valid ports, crossings)
  gets a buffer of its own beside the driver, whose net is left to the
  timing repair. Behind the tree's depth desc_v_ready missed by 4 ns.
* Every tree cell is FIRM from the end of placement, so later legalization
  can no longer move leaf buffers away from their loads.
* The clock stage's mend moves a load that lies beyond 90 um of its leaf,
  or beyond the leaf's 20 nearest loads, to the nearest leaf of its tree
  with room within 90 um. Loads that find none are clustered, and each
  cluster gets a new leaf beside it, fed from the net that feeds the nearest
  leaf. In run 58 it moved 306 loads and added 78 leaves.
* The finish stage reports the reset trees and stops on any leaf over 20
  loads (antenna diodes aside). On run 56's final database the check fails
  as it must: ``14 leaves of the planned trees drive more than 20 loads:
  25 scan_en_tree_0_1150, 22 scan_en_tree_0_1022, ...``.
* The finish stage routes again a held net that the router left with a ring
  of wire (rst_core_4_tree_0_80_net after the routed repair).

3. Results
----------

The following table gives the core reset from its synchronizer's output to
its farthest load. Cells are the buffers and inverters of the network, and
depth is the most of them on the way to one load. Placed figures are the
placement stage's estimates at ss with ideal clocks, and final figures are
read on the flow's extraction of the final database (kit maximum rules) at
ss.

.. table:: Core reset network

   ================  ==========  ==========  ==========  ==========
   Item              fbaca84     6aa9075     run 56      6aa9075
                     placed      placed      final       final
   ================  ==========  ==========  ==========  ==========
   cells             285         366         422         432
   depth             19          11          27          20
   latest load (ns)  5.65        3.49        8.17        7.28
   worst slew (ns)   0.394       0.394       0.359       0.788
   ================  ==========  ==========  ==========  ==========

At commit 6aa9075 the placement stage reads recovery +5.41 ns and removal
+1.55 ns at ss for the core reset, and the clock stage, after the mend,
+5.48 ns and +0.55 ns. The final database of fbaca84 reads 408 cells,
depth 24 and 8.92 ns. Of the final depth of 20 at 6aa9075, 11 cells are the
planned path to leaf rst_core_4_tree_0_205 (3.71 ns). The other 9 are
buffers that the routed repair put on that leaf's net, which it had freed
for a register that the clock stage's repairs moved 500 um away after the
mend. The APB reset fared the same way: its short nets left to repair and a
freed leaf net took 93 cells, depth 29 and 11.75 ns.

The following table gives the leaves of the planned trees on each final
database.

.. table:: Leaves on the final database

   ===========================  ========  =========  ========
   Item                         run 56    fbaca84    6aa9075
   ===========================  ========  =========  ========
   scan leaves                  1,196     1,221      1,282
   leaves over 20 loads         14        19         0
   most loads on one leaf       25        39         20
   reset leaves                 none      none       260
   ===========================  ========  =========  ========

Sign-off's slack and electrical checks (``--only
lock,design,placement,slack,electrical``) were run on the final database of
6aa9075; the following table sets them beside run 56. The reset figures are
the worst recovery and removal paths from u_clocks.u_rst_core.stage2_q.

.. table:: Sign-off, func mode

   ==================================  ==========  ==========
   Item                                run 56      6aa9075
   ==================================  ==========  ==========
   core reset recovery at ss (ns)      +1.144      +1.292
   core reset removal at ff (ns)       +0.300      +0.543
   scan enable pins over 0.5 ns at ss  25          383
   worst scan enable pin at ss (ns)    0.697       3.114
   pins over 0.5 ns at ss              51          642
   worst pin at ss (ns)                0.707       4.507
   setup at ss, worst (ns)             -0.181      -0.930
   ==================================  ==========  ==========

.. code-block:: text

   6aa9075, signoff --only lock,design,placement,slack,electrical
   fail setup/func/ss_100C_1v60: -0.92988 ns, u_apb.u_regs.word_q[6] to
        u_apb.u_regs.response_data[30]; 627 of 49005 endpoints miss
   fail slew/func/ss_100C_1v60: 642 pins over; worst
        u_apb.u_bus.request_wdata[6]$_DFFE_PP_/CLK 4.507 ns
   u_apb.u_regs.wdata_q[22]$_DFFE_PP_/SCE   3.114 ns

The leaf limit holds, but the sign-off slews are far worse than in run 56,
and the worst of them lie on the APB registers by the north edge, on their
clock pins and scan enables. The baseline at fbaca84, which adds those
registers (commit 0874017), read 568 scan enable pins over 0.5 ns and up to
3.25 ns on the flow's extraction, against 404 and 2.98 ns at 6aa9075, so
most of the loss predates these trees. Sign-off was not run on the baseline,
and the clock pin slews were not traced.

4. What stays open
------------------

* Registers that the clock stage's repairs move after the mend stretch
  their leaves, and the routed repair then frees those leaves and chains
  buffers on them. A second mend after those repairs, in the part of the
  clock stage that builds and repairs the tree, would keep both the scan
  and the reset trees as planned. The finish stage's check covers the
  count, not the span.
* The reset nets left to repair (the synchronizer outputs and the short
  nets before the trees) still grow chains in the routed repair.
* Gate leaves of the scan_en tree, planned within 200 um, are mended within
  90 um like the others.
* The finish stage's make rule does not list flow/scan_tree.tcl among its
  inputs, so a change to the checks alone does not rerun it.
* Clock pin slew up to 4.5 ns at ss and setup at -0.93 ns on the APB
  registers, seen on 6aa9075 and not traced to a cause. Whether the FIRM
  tree cells crowd the clock stage's legalization there is unchecked (the
  clock stage ended with 14 clock nets over 0.40 ns against 6 at fbaca84).
* Not run: whole ``make signoff``, sign-off on the baseline, DRC, LVS,
  equivalence, the scan shift simulation and the acceptance report on the
  new database.

Note on the netlist
-------------------

The builds of this record (commits fbaca84 and 6aa9075) used a netlist in
which synthesis had also gated the sample FIFOs and the APB request
registers, with no tree behind those gates (runs/r61_flow_changes.rst, build
1). The APB clock pin slews of up to 4.5 ns and part of the slew and setup
figures above come from that fault, which commit ba03980 removed. On the
netlist of commit f6762d0 the same trees ended the routed repair at
-0.987 ns, against -1.583 ns without them (run 61, builds A and C).
