.. -----------------------------------------------------------------------------
.. r01_trial_synthesis.rst : first synthesis and the choice of the lane count
.. -----------------------------------------------------------------------------

Run 1: trial synthesis and the lane count
=========================================

The first synthesis of the whole block ran at the slow corner (ss, 1.60 V,
100 C) on the RTL of commit 9326a0b, with registers kept and clock gates
inferred, once at the planned N = 8 and once with the package set to N = 6.

.. table:: Trial synthesis against the planned 88,000 cells

   ====  =========  =========  ==============  ==========================
   N     Cells      Registers  Area (um2)      Note
   ====  =========  =========  ==============  ==========================
   8     103,822    20,074     4,533,266       18% over the plan
   6      90,870    19,006     4,430,282       3% over the plan
   ====  =========  =========  ==============  ==========================

The areas include the twelve SRAMs (3,414,000 um2). Synthesis estimated both
netlists 0.35 to 0.42 ns short of the 9.41 ns clock, on the aligner's path
from its stall register to desc_h_ready.

Decision
--------

N = 6 comes nearest the planned count. Its two conditions hold. The solve's
cycle model (model/solve_cycles.py) gives 2,391 cycles for an odd-offset pair
at N = 6 against a budget of 3,187, and the solve's unit bench, run with three
lanes, matches the model on every pair. The outline cap bounds N to 8 or below,
which 6 meets. The filter then spends 8 cycles a symbol pair, 4,096 a 512-symbol
pair, against 25,600/6 = 4,267.

Not run
-------

N = 4 was not synthesized. Its count was not needed, because N = 6 is already
within 3% of the plan.
