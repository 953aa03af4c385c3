.. -----------------------------------------------------------------------------
.. r34_reader_path.rst : balanced tree exposes the bank address path
.. -----------------------------------------------------------------------------

Run 34: a balanced clock tree and the filter's bank address path
=================================================================

Run 34 built the clock tree of commit 9348037's options (strong clock buffers
only, leaf clusters of 64, a 0.3 ns skew bound) on the placement of the netlist
of commit 0951b9d, the same RTL as run 32. The clock-tree stage's repair then
stopped at -2.973 ns, where run 32's tree had ended at +0.190 ns.

1. Failing path
---------------

The worst path runs from a window counter of the filter in the middle band to
the H reader's bank address register, which placement puts beside the south
memories, 1.2 mm away:

.. code-block:: text

   u_filter.g_window[0].u_window.count[1] -> fa_2 -> a21o_4 -> ... -> o22ai_1
     -> buf_1 (0.132 pF, 2.41 ns slew) -> a22o_1 (0.126 pF) -> u_filter.u_reader_h.bank_addr[2]
   slack -2.973 ns at ss, 81 ends failing

About 5.5 ns of the path is logic (grant, index select and the word
increment) and the rest is the long wire behind weak cells. The repair judged
the target out of reach and set these ends apart. In run 32 the same
registers were clocked 1.2 ns late by an unbalanced tree (the
registers along the die's south edge, section 2 of run 32's record), which
had hidden the path.

2. Fix
------

Commit 020ecd9 registers the granted index beside the windows and the bank
addresses again beside the banks, so that each stage has either the logic or
the wire. The read latency grows by one cycle to five; the filter unit bench
now expects five cycles and gives 4,111 cycles a pair (4,110 before). The
eight bench runs pass. Placed clk_core slack went from -6.088 ns (run 32) to
+0.127 ns with the same flow.

3. Clock tree on the routed trial
---------------------------------

The same tree was routed (global route, detailed route, no repair) and read
by the clock report, with the flow platform's extraction rules. The following
table gives clk_core's insertion delay at every flop and memory clock pin,
without derates, in ns.

.. table:: Insertion delay of run 34's tree

   ==========  ======  ===============  ======  ======
   View        Corner  Range            Mean    Skew
   ==========  ======  ===============  ======  ======
   placed      ss      3.502 to 4.233   3.680   0.731
   routed      ss      3.520 to 4.470   3.881   0.950
   routed      ff      1.383 to 1.762   1.552   0.378
   ==========  ======  ===============  ======  ======

Routing put the mean 0.2 ns later than the placed estimate. The latest
sinks were the read data registers of bank_h2 and bank_h1's clk1 pin, beside
the south memory rows.
