.. -----------------------------------------------------------------------------
.. r45_shift_hold_antenna.rst : run 45, shift-mode hold and antennas
.. -----------------------------------------------------------------------------

Run 45: shift-mode hold and antennas in the finish stage
========================================================

Run 45 took run 42's ECO database (commit 8b084b4) through a changed finish
stage (commit 0998982, whose scripts differ from those of the run in comments
alone). It was judged by ``signoff run --only slack,antenna,electrical`` with
sign-off's configuration pointed at the run's final DEF and at the routing
copy of the memory LEF (commit 20d231e). The stage took 75 s with four
threads.

1. Shift-mode hold
------------------

Run 42 missed hold in the shift mode from ``u_apb.u_regs.ack_toggle`` to
``u_apb.u_bus.u_ack.stage1_q``, the first stage of its pclk synchronizer,
and by up to 60 ps into three APB read data registers. Sign-off's path at ss
reads as follows.

.. code-block:: text

   3.7591 ^ u_apb.u_regs.ack_toggle$_DFFE_PP0P_/CLK    (clk_core, always-on branch)
   4.4969 ^ u_apb.u_bus.u_ack.stage1_q$_DFF_PP0_/D
   4.9786 ^ u_apb.u_bus.u_ack.stage1_q$_DFF_PP0_/CLK   (pclk)
  -0.3072   slack (VIOLATED)

The clock stage brings the pclk tree to clk_core's arrival with 14 clock
buffers ahead of its root. They are inserted stacked at one point and
measured there, with no wire between them: pclk's sinks then had a mean of
3.763 ns at ss without derates, against 3.729 ns on the always-on branch.
The design repair and setup repair of the same stage legalize them into the
full rows round the APB bus, the first 111 um west of where it was
inserted, which put 0.82 ns ahead of pclk's root, while the always-on branch gained
0.08 ns. Nothing balances the branches again afterwards. The following
table gives the two means through the clock stage (ss, placement estimates,
derated from the point where the constraints are read again).

.. table:: Mean sink arrival in the clock stage of run 42 (ns)

   ===============================  =====  =========
   After                            pclk   Always-on
   ===============================  =====  =========
   padding, without derates         3.763  3.729
   constraints read again           3.951  3.916
   design repair                    4.444  3.936
   setup repair                     4.818  3.995
   end of the stage                 4.819  3.996
   ===============================  =====  =========

On sign-off's parasitics the two registers' clock pins lie 0.785 ns apart
without derates; the 5% derates, early on the launch and late on the
capture, make it 1.22 ns. Routing added nothing to the gap.

The first stage is a scan flop in chain 7 (cell 2249 of 2332), between
``u_clocks.u_rst_apb.stage2_q`` and ``u_apb.u_bus.u_ack.stage2_q``. No chain
ends on the first stage of a synchronizer. The kit's scan flops time their
D pin against the clock with no condition on SCE, so the check stands in the
shift mode although the flop then takes SCD.

The finish stage now puts a delay cell (dlygate4sd3_1) in front of the D pin
of every synchronizer's first stage whose shift-mode hold lies below the
repair's 0.05 ns margin, before the hold repair, so that the repair never
buffers a net into a synchronizer. In run 45 that was ``u_ack.stage1_q``
(-0.408 ns in the stage's own view) and the eight first stages of the sample
FIFOs' write pointers (0.017 to 0.045 ns). With all other cells locked the
delay cells found room only 300 to 580 um away; with cells on the APB
read data registers as well, that put 4.9 ns of slew on the read data nets
and functional setup at -3.83 ns.
Neighbours may now give way by up to 30 um: 97 cells moved, by 21 um at
most, and the cell of ack_toggle lies 21 um from its register. The hold
repair then kept one round of 399 hold buffers.

2. Antennas
-----------

Sign-off found six nets up to 21% over the rule on run 42 where the
router's check found none. The routing did not change after that check: the
router's check on run 42's final DEF, with the kit's cell LEF that the flow
reads, finds no fault, and the same check finds exactly sign-off's six nets
and ratios once the diode's gate area is taken out. The kit's LEF gives the
diode's pin an ANTENNAGATEAREA equal to its diffusion area (0.4347 um2);
sign-off's cell LEF gives it diffusion only. Counted as gate, each diode
more than halved its net's ratio.

The routing stage also enters the memory inputs' gate area in square
database units, 60,000 um2 in place of the routing LEF's 0.06 um2, so no
net into the memory could fail in the flow. With sign-off reading that LEF,
run 42 has 139 nets over their ratio, 133 of them into memory inputs
(``_009984_`` at ``ls1.u_macro/web0``: 1,682.53 against 400).

The finish stage now sets both areas as sign-off reads them before its
routes, lets the hold repair's routes mend antennas with metal bridges, and
checks the final routes at the rule, with rounds of bridges and diodes for
what is left. In run 45 the route after the delay cells bridged the 142
nets it found (247 bridges over 1,214 nets routed again), the hold rounds
bridged their own, and the final check found none, so no diode was added.

3. Results
----------

The following table gives sign-off's figures of run 42 and run 45.

.. table:: Sign-off figures of runs 42 and 45

   ==============================  ==================  ==================
   Item                            Run 42              Run 45
   ==============================  ==================  ==================
   hold, shift, ss                 -0.307 ns, 2 ends   +0.292 ns
   hold, shift, tt                 -0.190 ns, 2 ends   +0.108 ns
   hold, shift, ff                 -0.145 ns, 4 ends   +0.031 ns
   setup, func, ss                 +0.032 ns           +0.026 ns
   hold, func, ss / tt / ff (ns)   0.421 0.187 0.102   0.419 0.187 0.103
   recovery, func, ss              +0.193 ns           +0.149 ns
   antenna nets, memory judged     139                 0
   slew over 0.5 ns, ss / tt / ff  108 / 34 / 16       186 / 57 / 21
   worst slew, ss                  1.500 ns            1.655 ns
   ==============================  ==================  ==================

The worst functional setup path moved from ``sym_ready`` to the crossing
from ``u_apb.u_bus.request_word[8]`` to ``u_apb.u_regs.response_data[9]``
(0.118 ns in run 42), in the rows round the APB bus, where cells moved and
nets were routed again. Most of the new slew misses are the hold repair's
buffers on the APB read data, placed far from their drivers in the same
full rows (``hold266909`` to ``hold266919`` and the a22o cells before them).

4. Not kept and not checked
---------------------------

A variant that ran the hold repair first and set the antenna areas after it
gave +0.025 ns of functional setup and needed 499 diodes. A variant with
delay cells on the APB read data registers as well placed several of them
100 to 508 um away and left new hold misses on its neighbours in the
stage's own view (-0.013 ns).

The shift-mode hold, functional setup by 5 ps and the slew count depend on
placement in the full rows round the APB bus, which the clock stage's pclk
padding fills. The flow's own view of the functional mode in the finish
stage is read after its last extraction, because an extraction made once
that mode exists gives its nets loads several times too large. The GDS,
DRC, LVS and the whole sign-off run were not run on run 45.
