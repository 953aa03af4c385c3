.. -----------------------------------------------------------------------------
.. r16_read_registers.rst : read data registers beside their memory pins
.. -----------------------------------------------------------------------------

Run 16: read data registers beside their memory pins
====================================================

Run 11 met placed timing but failed the floorplan check on the read data
registers, which must lie within 100 um of their memory pins:

.. code-block:: text

   FAIL read registers: bank_v3.rdata1\[0\]$_DFFE_PP_ is 175.9 um from bank_v3.u_macro/dout1[0]

Global placement holds these registers locked in the rows beside each pin.
The placement stage freed them for repair, and legalization then moved the
resized ones out of the crowded middle band. Two trial runs that kept them
locked, or fixed in size, through repair failed otherwise: the repair could
not resize them, ended 1.6 to 1.8 ns short when timed in full, and took all its
changes back. Those trials are not in the table of runs.

Since commit 57c0f61 each register gets the width of its cell's largest size
when it is placed, the repair may resize it, and it returns to its place
before each legalization. Run 16 (commit 57c0f61, outline 2,530 um, density
0.78) gave:

.. table:: Run 11 against run 16

   ======================================  ==============  ==============
   Figure                                  Run 11          Run 16
   ======================================  ==============  ==============
   clk_core WNS (ns)                       +0.173          +0.151
   Farthest read data register (um)        175.9           20.8
   Global-route overflow                   9,524           4,225
   Floorplan check                         1 fault         pass
   ======================================  ==============  ==============

The overflow differs from run 11 by the spread that small netlist changes
cause, noted in the record of runs 6 to 12. Run 17 repeated run 16 at commit
d62f0ff, which changes only a report, in the flow's own build folder and gave
the same figures.

Run 18 (commit aeb3e0f) keeps the setup repair from sizing cells down, after
a trial at a lower routability target had the repair taken back again on the
same V reader paths. It gave clk_core WNS +0.166 ns with no miss on any clock,
4,320 of overflow, and a passing floorplan check.
