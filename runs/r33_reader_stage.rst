.. -----------------------------------------------------------------------------
.. r33_reader_stage.rst : second address stage in the filter's bank reader
.. -----------------------------------------------------------------------------

Run 33: a second address stage in the filter's bank reader
==========================================================

Run 32 (commit ccf91de, netlist of commit 1f49c99) placed clk_core at
-6.088 ns. The worst path runs from a window's flight counter through the
read request and grant to the bank address register of the H reader, which
legalization had put by the south banks, 1,200 um from the filter:

.. code-block:: text

   u_filter.g_window[2].u_window.flight[0] -> ... -> u_filter.u_reader_h.bank_addr[7]   -6.088 slack (VIOLATED)

The trial registered the address once beside the windows and once more by
the banks, with one more cycle of read latency. The filter's unit bench and
the top-level bench passed with it (4,111 cycles a pair). Placed in a build of
its own, it gave:

.. table:: Run 32 against run 33

   ==========================  ============  ============
   Figure                      Run 32        Run 33
   ==========================  ============  ============
   clk_core WNS (ns)           -6.088        -4.694
   clk_core TNS (ns)           -349.0        -125.1
   Overflow (tracks)           8,498         10,114
   ==========================  ============  ============

The worst path then ended at the first address stage, behind an o22ai_1
driving 0.139 pF with a slew of 4.6 ns. The placement's repair only sizes
cells up and leaves that wire unbuffered, so the stage moved the miss without
removing it. The change was not committed. Commit cf1980a takes back the RTL
change of commit 1f49c99 instead, which restores the netlist of run 31
(+0.197 ns, reproduced by continuous integration).

Not run: the clock tree and routing on run 33's placement.
