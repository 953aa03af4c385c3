.. -----------------------------------------------------------------------------
.. r02_first_placement.rst : first placements at full size
.. -----------------------------------------------------------------------------

Runs 2 to 5: first placements at full size
==========================================

The first placements ran the whole layout flow, from synthesis to placed
timing and global routing, on the RTL at N = 8 (105,335 synthesized cells,
20,065 registers) with the flow of commit ba2b280 and the changes named below,
not yet committed at the time. Timing is at ss, 1.60 V, 100 C with ideal clocks,
5% OCV and the setup uncertainty; the WNS and TNS below are those of clk_core,
whose group held every miss. clk_smp and pclk met in every run.

.. table:: Placed clk_core timing and global-route overflow

   ===  ========================================  ========  =========  ========
   Run  Change                                    WNS (ns)  TNS (ns)   Overflow
   ===  ========================================  ========  =========  ========
   2    target density 0.65                       -2.685    -419.1     not run
   3    target density 0.75                       -0.950     -73.4     23,543
   4    density 0.70, placement for routes        -4.742    -106.5     14,008
   5    as run 4, no buffering during placement   -1.850    -138.5     20,660
   ===  ========================================  ========  =========  ========

Run 2 spread the solve lanes along the full height of the east strip beside
the memory columns, 1 mm and more from the middle band. Its worst path ran
from the solve sequencer's schedule register to a lane accumulator through
four slew buffers of 0.13 to 0.17 pF each, about 3 ns of wire. Raising the
target density kept the lanes in the middle band (run 3) and cut the miss to
-0.95 ns, but the routes then overflowed.

The placement log of run 3 showed where a fifth of the cell area came from:

.. code-block:: text

   Timing-driven: repair_design delta area: 253264.151 um^2 (+20.82%)

This repair ran at an overflow of 0.3, on a placement far from its end, and
left 43,800 buffers in the netlist. From run 5 on, the placer leaves the
netlist alone and the placement stage repairs it once the cells are legal.

Not checked in these runs: detailed routing, hold after a clock tree, and the
shift mode, whose reset bound was still shared with the functional mode.
