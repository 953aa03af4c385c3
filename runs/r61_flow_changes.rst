.. -----------------------------------------------------------------------------
.. r61_flow_changes.rst : flow builds between release 1.0 and run 62
.. -----------------------------------------------------------------------------

Run 61: flow builds after release 1.0
=====================================

Run 61 is the series of flow builds in the main checkout from the APB
crossing change (commit 0874017) to the netlist that run 62 signs off
(commit f6762d0). Each build ran ``make eco`` (synthesis to the final
database, four threads a stage). They are recorded because each one changed
the flow, and because two attempts were taken back.

1. APB crossing ends on a register
----------------------------------

Run 56's worst setup path at ss went from u_apb.u_bus.request_word[3] (pclk)
through the address decode and the read select to u_apb.u_regs.response_data
(clk_core), 8.67 ns of arrival under the crossing's 9.4 ns bound and
-0.181 ns in all. Commit 0874017 takes the request fields into clk_core
registers (word_q, write_q, wdata_q) on the edge that passes the
synchronized toggle to request_q, and decodes them there. The crossing then
carries register to register, and decode and select are timed within
clk_core. The read latency in pclk cycles is unchanged (APB unit bench:
register read 8, write 8 or 9). The crossing bench of the APB unit
(make unit-apb-crossing) asserts each reset at its minimum length in every
half clk_core period of a write and of a read, and its failing copy, which
takes the fields on request_sync alone, fails it.

2. Builds
---------

The following table gives each build, its commit, what it showed and what
was done about it. Slack is the flow's own, on its extraction at ss, unless
marked as sign-off's.

.. table:: Builds of run 61

   =====  ==========  ===================================  ==========================================
   Build  Commit      Result                               Action
   =====  ==========  ===================================  ==========================================
   1      cefe051     synthesis gated the sample FIFOs     synthesis gates clk_core only
                      and the APB request registers (63    (commit ba03980)
                      more gates); sign-off (--only
                      slack, electrical): setup -0.547 ns
                      at 581 ends, 1,599 slew pins up to
                      4.66 ns behind the new gates
   2      ba03980     with a 20% slew margin in the        margin taken back; slew is left to the
                      routed repair, the limits pass took  causes of section 3
                      setup from -1.558 to -2.635 ns and
                      counted 989 pins over the margin
   3      8c122cd     the placement stage's sizing repair  placement repairs no setup (commit
                      sized 30,562 cells up (2.3% area),   70e7f60)
                      the clock stage began at 72.0%,
                      detailed routing left 175,326
                      violations
   4      70e7f60     the clock stage stopped: a retry    points beyond the core are brought to its
                      offset put a tree cell 24 um         edge (commit 8085c09)
                      outside the core
   5      8085c09     clock stage -0.682 ns, routed        synthesis counts the derate and the skew
                      repair -2.874 ns on a window's       between registers (commit f6762d0)
                      32-bit read counter, built as a
                      ripple of and3_1 cells
   A      f6762d0     clock stage -0.480 ns (TNS           taken to run 62
                      -0.889 ns), global routes -1.833 ns,
                      routed repair -0.987 ns with 1,122
                      pins over the slew limit
   C      f6762d0     clock stage -1.591 ns (TNS           the trees of run 58 stay
          without     -53.1 ns), routed repair -1.583 ns
          run 58      (TNS -604 ns)
   =====  ==========  ===================================  ==========================================

Build C is build A with the merge of run 58 and the second mend taken out,
so it tells what the planned reset trees and the leaf limit are worth on one
netlist. Builds 3 to 5 and A carry the planned reset trees and the scan control
leaves held to 20 loads (runs/r58_control_trees.rst), with a second mend of
those trees after the clock stage's repairs (commit 8c122cd).

3. Slew
-------

Of run 56's 51 slew pins at ss, 25 scan enable pins sat on one leaf that the
clock stage had given 25 loads; the leaves now hold 20 at most to the final
database (run 58). A slew margin of 20% in every routed repair round
(build 2) fixed pins that sign-off would have passed and cost 1.1 ns of
setup, so it was taken back. Repair buffers in the full rows by the APB bus
and the hold repair's delay cells were not treated in this run.

4. Antenna
----------

Run 56's antenna fault, net210676 into bank_v2.u_macro/din0[11] (met4
side-area ratio 552.93 against 400 in sign-off), reads 582.53 against
3,669.2 in the router's check on the same routes. The router's check counts
the driver's diffusion (rebuffer210675, buf_12, 2.673 um2), sign-off's does
not. On this net the only path from the driver to the memory pin climbs to
met4 for 19.7 um in the channel at x = 945 um and comes down again, and the
pin itself is on met4. Nets that reach a met4 pin through met4 alone are
common (over 80 in run 56 with more than 12 um of met4), and all of them but
this one passed sign-off, so the rule that tells them apart was not found.
No repair was added. The item stays open.

5. Design repair in the clock stage
-----------------------------------

On every netlist made after the APB change, with or without the trees of
run 58, the clock stage's design repair buffered 10,000 to 10,600 nets and
sized 7,000 to 8,200 cells (2.0 to 2.3% more area), against 867 nets and 609
cells on run 56's netlist. Its warnings name the APB input ports (apb_addr,
apb_wdata) among about 900 drivers whose slew stays over the limit less the
margin, where run 56's named 2. The stage's placement grew the wire by
0.71 m against 0.25 m in run 56, and global routing of build A needed 10.87 m
of wire against 9.36 m, with 37,364 of overflow against 4,672. The routed
repair then ends with about 1,100 pins over the slew limit on the flow's
extraction, against 14. Why the new netlists provoke this was not found.

6. Not run
----------

Sign-off's checks ran on build 1 only (``--only
lock,design,placement,slack,electrical,antenna``). Builds 2 to 5 were judged
on the flow's own figures and logs.
