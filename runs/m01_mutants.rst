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
fill level puts that pair at slot 10.

Survivor 6 shows at no port
---------------------------

The mutant changes slot 10 only when the window shifts while it holds four or
five sample pairs. The filter never shifts a window that holds fewer than six.
A step starts only when every window that it uses holds the six pairs of the
step, or seven when the step before it shifts, and nothing but a shift takes a
pair out. No input sequence can therefore reach the mutant's case, and no test
can catch it. The bench runs agree without proving it: in all eight runs, with
a counter added to a copy of each window, the fill level at a shift of any
window was 6 at the lowest.

The rule is proved on the filter unit (xpic_filter with its sequencer,
readers and four windows) with every port a free input and a reset in the
first cycle. The harness in tests/proof/survivor6 places two assertions in a
copy of each window in the build folder: no shift below six pairs, and the
one-hot copy of the fill level equal to the level. ``make survivor6_proof``
proves all eight by abc pdr. ``make survivor6_proof_fails`` runs the same
assertions by bounded model check (smtbmc with z3, 30 steps) on a copy whose
sequencer starts a step on six pairs even when the step before it shifts, and
passes only if that copy fails the shift assertion. Either target fails on a
time-out, a tool error, an undecided property or a count of assertions other
than eight. Neither runs in CI.

The results at commit ff21376 are given below. The run times are those of the
whole make target, and abc pdr itself took 1.8 s.

.. table:: Survivor 6 proof at commit ff21376

   ========================  ============================================  ========
   Target                    Result                                        Run time
   ========================  ============================================  ========
   survivor6_proof           8 of 8 assertions proved                      5 s
   survivor6_proof_fails     shift assertion of window 3 fails at step 19  38 s
   ========================  ============================================  ========

Both jobs turn the unit's outputs into internal nets, so that only the cone
of the assertions is kept. With the lane multipliers left in, smtbmc had not
finished step 8 after a minute. The second assertion does not bound the level
to the window's depth. A form that also bounds it was left undecided by abc
pdr after 600 s. The mutant does not need the bound, because it differs from
the design only at fill levels of four and five pairs.

A direct proof of the mutated filter against the original, with both outputs
compared in every cycle from a zero start, was stopped undecided after 25
minutes. The bench on a copy of the RTL with the mutant written in (window 0,
slot 10) passed all eight runs, as the proof says it must.

The sign-off proof, which takes the whole design and about 20 s, leaves the
mutant undecided, so sign-off keeps it as a survivor. The design is not
changed for it. The table gives the mutant check run after the bench gained
the equal-descriptor and missed-mark sections (``signoff run
signoff/xpic.toml -j 4 --only lock,design,bench,coverage,mutants,goals``, on
commit 852bd28 with the RTL of commit 020ecd9).

.. table:: Mutant check at commit 852bd28

   ========================  ============  =========  =================
   Draw                      Caught        Bar        Run time
   ========================  ============  =========  =================
   All modules               28 of 30      26 of 30   700 s, four jobs
   Control logic             15 of 20      14 of 20   (same run)
   ========================  ============  =========  =================

The draw and its survivors (6, 25, 94, 96, 101, 102 and 111) are those of the
whole sign-off run, and five mutants of all modules and three of control
logic were proved equivalent. Coverage in the same run was 99.3% of lines and
97.4% of branches. The run ended SIGNOFF FAIL on the goals group alone: it
asks for die_area_um2, which no check of this selection measures.
