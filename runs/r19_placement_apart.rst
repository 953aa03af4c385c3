.. -----------------------------------------------------------------------------
.. r19_placement_apart.rst : a placement driven apart by slack weights
.. -----------------------------------------------------------------------------

Runs 19 and 20: a placement driven apart by slack weights
=========================================================

Run 19 (flow commit 4f21fa0) took a netlist whose only change was an OR gate
before each regional clock gate's enable (xpic_clocks.sv, then in the working
tree). Global placement drifted: its wire estimate grew with each pass of the
timing weights, and the solve lanes' multipliers spread over the middle band.

.. code-block:: text

   Routing estimate: top 1% at 1.711 of the target ... wire 5483315 um.
   Routing estimate: top 1% at 1.442 of the target ... wire 8261943 um.
   Final HPWL (um): 6675642.68        (run 16: 4386627.81)

A multiplier path of lane 2 then crossed about 1 mm with twenty buffers, and
the placed clk_core WNS was -14.66 ns with 98,584 of overflow. Three trials
on the same netlist placed it again: without routability (HPWL 4.18 m, WNS
-1.82 ns, overflow 42,359), with the routability density capped at 0.85 (no
change) and with slack weighting nets at most twice over (HPWL 5.24 m).

Run 20 (commit e883f63, RTL of commit 7c85cea) keeps the last setting.

.. table:: Run 19 against run 20

   ==============================  ==========  ==========
   Figure                          Run 19      Run 20
   ==============================  ==========  ==========
   clk_core WNS (ns)               -14.662     -0.079
   clk_core TNS (ns)               -1,471.5    -0.32
   Global-route overflow           98,584      17,400
   Share of the die over capacity  29.0%       7.5%
   ==============================  ==========  ==========

Run 20 is within the placement target of 5% of the period (-0.47 ns) but not
met, and its overflow is four times that of run 18. The placement changes
widely with small netlist changes at this density; the setting was not tried
again on the netlists of runs 16 to 18.
