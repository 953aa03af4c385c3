.. -----------------------------------------------------------------------------
.. m01_mutants.rst : mutant check and its survivors
.. -----------------------------------------------------------------------------

Mutant check and its survivors
==============================

The sign-off mutant check (``make mutants``, eight cores) first ran at commit
b64d891 and passes its bars. It was repeated at commits 929f1b8 and dcc5ad6
with the same draw.

.. table:: Mutant check at commit dcc5ad6

   ========================  ============  =========  =================
   Draw                      Caught        Bar        Run time
   ========================  ============  =========  =================
   All modules               29 of 30      26 of 30   293 s
   Control logic             15 of 20      14 of 20   (same run)
   ========================  ============  =========  =================

Before commit b64d891 the check could not start. The RTL as synthesis reads
it failed every bench run, because the solve's unique-word register took a
variable part-select into a variable element of a packed array, which
synthesis and the simulator read differently. Commit b64d891 holds each
polarization's word in its own register with fixed slices.

Survivors
---------

Six mutants survive. Each was run by hand against the bench built on the
mutated netlist. None changes what the ports show under the specification,
for the reasons below, so no test that follows the specification can catch
it. They stay listed here.

.. table:: Surviving mutants at commit dcc5ad6

   ====  =====================================================  ===============================================
   No.   Mutant                                                  Why no port shows it
   ====  =====================================================  ===============================================
   25    xpic_sync.sv:17, write-pointer synchronizer stage 2     Its clock runs during reset, and each of the
         of the H sample FIFO never reset                        34 or more edges of a minimum-length reset loads
                                                                 stage 1's reset value into it.
   94    xpic_capture.sv:241, running without its RUN term       Outside RUN no sample is valid, and leaving RUN
                                                                 already clears running, the armed flags and the
                                                                 time base. A proof on the capture unit did not
                                                                 finish in 15 minutes, so this rests on reasoning.
   96    xpic_solve_seq.sv:1133, tap_valid outside the tap       The only stray tap follows a time-base loss; it
         phase                                                   lands in the filter's shadow set, which the next
                                                                 pair rewrites in full before its swap.
   101   xpic_filter_reader.sv:42, reader turn inverted          Timing only: it moves one read by a cycle after a
                                                                 solve read burst. The rate holds with about 156
                                                                 cycles to spare, and the specification sets no
                                                                 beat timing below it.
   102   xpic_solve_seq.sv:1159, one write of win_im_q lost in   The entry is a diagonal of a Hermitian matrix,
         the factorization                                       whose imaginary part is exactly zero in integer
                                                                 arithmetic.
   111   xpic_sync.sv:17, APB request synchronizer stage 2       As for 25, on the always-on clk_core.
         never reset
   ====  =====================================================  ===============================================

Mutants 25 and 111 would show only in a reset with the clock stopped, which
the specification does not define. Mutant 112 of the first draw (the order in
which the streams arm the time base) is caught since commit bb2401f by the
time_base run.

Whole sign-off run on run 42
----------------------------

The mutant check of the whole sign-off run (commit 8b084b4, RTL of commit
020ecd9) caught 28 of 30 over all modules (five others proved equivalent) and
15 of 20 in control logic (three proved equivalent), above both bars. Its
survivors are 25, 94, 96, 101, 102 and 111 as above, and one new one:

.. code-block:: text

   6  xpic_filter_window.sv:95: u_filter.g_window[0].u_window.shift stuck at 0
      as the condition of 'shift ? at_count[i / 2] : at_count[i / 2 - 1]',
      in the logic of g_sample[10].second

By the RTL, it places the second sample of a landing pair one slot off in
window 0 when a read lands in the cycle in which the window shifts and the
fill level puts that pair at slot 10. The mutant survived every bench run;
whether the runs never reach that case or reach it without a difference at
the ports was not looked into, and no better test has been written yet.
