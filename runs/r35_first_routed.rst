.. -----------------------------------------------------------------------------
.. r35_first_routed.rst : first routed design through the ECO stage
.. -----------------------------------------------------------------------------

Runs 35 to 37: the routed design against sign-off's timing checks
=================================================================

Runs 35 to 37 took the netlist of commit 020ecd9 from its placement through
the clock tree, routing and the ECO stage to ``build/final``, and judged each
routed design with ``signoff run --only slack,electrical,clocks`` (its own
extraction: maximum RC at ss, minimum at ff). The placement is the same in
all three; the clock, routing and ECO scripts changed between them.

1. Results
----------

The following table gives the sign-off figures of each run. Setup and hold
are the worst items; slew counts pins over 0.5 ns at ss.

.. table:: Sign-off timing checks of runs 35 to 37

   ================================  ======================  ======================  ======================
   Item                              Run 35                  Run 36                  Run 37
   ================================  ======================  ======================  ======================
   setup, func, ss                   -0.596 ns, 397 ends     -0.505 ns, 211 ends     -0.499 ns, 200 ends
   hold, shift, ss                   -2.022 ns, 125 ends     met                     met
   hold, shift, ff                   -0.737 ns, 140 ends     -0.030 ns, 4 ends       -0.010 ns, 2 ends
   output hold, shift, ss            -1.338 ns, 29 ends      met                     met
   slew over 0.5 ns, ss              647 pins, 1.46 ns       482 pins, 2.67 ns       533 pins, 2.43 ns
   clock-pin slew at tt (150 ps)     266 ps, 13,849 pins     met                     met
   port skew, shift (1.2 ns)         2.599 ns                met                     met
   port skew, func, clk_core         met                     0.511 ns (0.5)          met
   ================================  ======================  ======================  ======================

2. Diagnosis and changes
------------------------

Run 35's worst setup path enters at sym_ready, whose budget counts from the
mean clock arrival (4.52 ns with derates), and ends at u_output's main_beat
registers, whose padded clock came 0.7 ns before that mean. Its shift-mode
hold misses came from the single test clock reaching clk_smp and pclk
registers about 1.5 ns after the port and clk_core registers about 4.2 ns
after it, a skew of 2.6 ns on paths that cross domains; the same skew failed
the port-skew check in the shift mode. Its leaf clock nets had slews of
266 ps at tt against sign-off's 150 ps.

Run 36 therefore built the tree with a sink slew aim of 0.25 ns at ss, and
delayed the clk_smp and pclk trees to clk_core's arrival by buffers ahead of
their roots (16 and 15 cells). The ECO stage extracted with the kit's
maximum rules instead of the platform's. The shift-mode misses and the clock
slew then passed, and one port-skew item missed by 11 ps.

The slew misses of runs 35 to 37 lie on the scan_en network (the SCE pins of
the scan flops and of the clock gates) and at the scan_out port gates. Both
modes hold scan_en constant, so the flow's timer saw no slew there, while
sign-off judges those nets. Run 37's ECO stage passed the option that lets
the repair buffer such nets, which changed nothing, since the repair saw no
violation. Run 38 frees scan_en and scan_mode for a first repair pass.

Run 37 routed the clock nets on met3 and met4 only. The acceptance report
of its final design, on sign-off's rules, gives clk_core's insertion delay at
ss from 4.061 to 5.047 ns (mean 4.594 ns, skew 0.987 ns) and at ff from 1.475
to 1.779 ns (skew 0.304 ns). The latest sinks were chol0's read data
registers behind a local gate whose output slew was 0.36 ns extracted. On
the same database, placement estimates gave a mean of 4.187 ns; every stage
of the tree reads 0.03 to 0.1 ns slower on extracted wires, about 13% along
a path of 14 stages, while doubling the estimate's wire resistance and
capacitance moved the mean by 0.04 ns only.

3. Failed or not run
--------------------

- A try at a design repair on global routes in the routing stage (run 37b,
  not kept) added 38,496 buffers and left 694,461 router violations; the
  line was taken out.
- The electrical items of runs 35 to 37 also list two scan_out port gates
  over their capacitance limit in the shift mode (run 36).
