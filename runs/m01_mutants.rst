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

Mutant check after the last RTL changes
---------------------------------------

The RTL changes merged at commit 81d6c8d (the pairing limit of frame marks
from FRAME_LEN, design review IM-13, and the APB request fields taken into
clk_core registers) move the draw. The check was run on them at commit
ea7798b with ``signoff run signoff/xpic.toml -j 4 --only
lock,design,bench,coverage,mutants`` and passed its bars with eight
survivors. Survivor 98 was then answered by the tests of the next section,
and the check was repeated at commit db8dcad on the same RTL and the same
draw.

.. table:: Mutant check on the RTL of commit 81d6c8d

   ========================  ===============  ===============  =========
   Draw                      Commit ea7798b   Commit db8dcad   Bar
   ========================  ===============  ===============  =========
   All modules               27 of 30         27 of 30         26 of 30
   Control logic             15 of 20         16 of 20         14 of 20
   Bench runs                11               12
   Mutant run time           524 s            492 s
   ========================  ===============  ===============  =========

Both runs proved four mutants of all modules and two of control logic
equivalent, and used four jobs. Coverage was 99.2% of lines (1,988 of
2,004) and 97.3% of branches (970 of 997) in both. The twelve bench runs of
commit db8dcad take 9.2 s of RTL simulation, against 9.1 s for the eleven
before. Two survivors of commit ea7798b are new to this record:

.. code-block:: text

   98  (control): rtl/xpic_capture.sv:290: u_capture.since_h_reach stuck at 0
   30  (all): rtl/xpic_apb_regs.sv:146: 'request_sync != request_q' stuck at
       1, in the logic of u_apb.u_regs.wdata_q

Survivor 98 is caught at commit db8dcad by the run
case=mark_limit,period_ns=16, and seven survive. Six of them survived the
earlier draws, three under new numbers, for the reasons given above. Survivor
30 is new.

.. table:: Surviving mutants at commit db8dcad

   ====  =====================================================  ===============================================
   No.   Mutant                                                  Why no port shows it
   ====  =====================================================  ===============================================
   7     xpic_filter_window.sv:95, window 0 places the second    Survivor 6 of the earlier draws. The filter
         sample of slot 10 one slot off at a shift               never shifts a window holding fewer than six
                                                                 pairs (proved, see above).
   25    xpic_sync.sv:17, write-pointer synchronizer stage 2     As before.
         of the H sample FIFO never reset
   30    xpic_apb_regs.sv:146, wdata_q taken in every cycle,     See below.
         not on the synchronized request toggle
   94    xpic_capture.sv:264, running without its RUN term       As before (line 241 then).
   96    xpic_solve_seq.sv:1133, tap_valid outside the tap       As before.
         phase
   104   xpic_filter_reader.sv:46, V reader turn inverted        Survivor 101 of the earlier draws, timing only.
   105   xpic_solve_seq.sv:1159, one write of win_im_q lost in   Survivor 102 of the earlier draws, a zero
         the factorization                                       imaginary part.
   ====  =====================================================  ===============================================

Survivor 111 of the earlier draws (stage 2 of the APB request synchronizer
never reset) is no longer drawn.

Survivor 98 and its tests
-------------------------

With since_h_reach stuck at 0 the capture keeps H's mark whenever H writes a
sample in the clk_core cycle in which V's mark is read, however far H has run.
The specification counts that H sample before V's mark (section 8), so a case
in which H has written P + 1 samples or more, the last of them in that cycle,
tells the mutant from the design. No earlier run produced that cycle, and at
the rated clocks the simulation cannot. A sample that is not a mark never
shares a clk_smp cycle with the other stream's mark, since smp_frame marks
both streams. Samples pushed in two clk_smp cycles (13.02 ns apart) are then
read in two clk_core cycles (9.41 ns apart), because the write pointers reach
clk_core through synchronizer stages of fixed delay in simulation. In silicon
a pointer bit that settles a cycle late brings them together, which is why the
specification asks a sample of margin.

The new tests therefore run clk_core slower than clk_smp, with samples in
every cycle before the later mark, so that the core reads both FIFOs in step
behind the writes. The capture unit bench prints the clk_core cycle of every
read and checks that the later mark is read beside a sample of the stream
marked first and that this stream has then written exactly the case's count.
The top-level case mark_limit takes a clk_core period of 16 ns as the twelfth
sign-off bench run (``+case=mark_limit +period_ns=16``). Since commit bb0467a
its header names that period, and the bench fails it at any other, so that
the run cannot pass without reaching its check.

.. table:: New tests on the RTL and on the mutant

   =====================================  ============  ==============  ====================
   Test                                   clk_core      RTL             since_h_reach at 0
   =====================================  ============  ==============  ====================
   capture unit bench, 65 runs            5 to 300 ns   0 failed        4 failed
   limit_66 and limit_130, at P           15 and 14 ns  4 pass          4 pass
   limit_66 and limit_130, at P + 1       15 and 14 ns  4 pass          4 fail
   case mark_limit, seeds 1 to 8          16 ns         pass            fail
   case mark_limit, seeds 1 to 8          9.4118 ns     pass            pass
   =====================================  ============  ==============  ====================

The unit cases (commit 61a5062) cover P = 32 (FRAME_LEN 66) and P = 64
(FRAME_LEN 130), with H or V marked first. At P samples the marks pair, and
at P + 1 they do not; these frames are 2P + 2 long, so every later wait is
also over the limit and the time base stays invalid. The mutant pairs the
marks in the four P + 1 runs, where the earlier 57 runs all passed on it.
Two more copies show that both sides of the limit are held. With
since_h_reach as ``>`` instead of ``>=`` the two H-first P + 1 runs fail, and
with since_v_far as ``>=`` instead of ``>`` the two V-first runs at P fail.
Run at 9.4 ns, every one of the eight fails the check that the mark is read
beside a sample. The case mark_limit (commit db8dcad) marks H alone and V
alone 64 samples later in frames of 2048. On the mutant, STATUS.time_valid
reads 1 after V's mark where 0 is expected, and the bench fails. On the RTL,
the time base starts at the next frame and a pair comes out as the model
gives it.

Survivor 30 shows at no port
----------------------------

The mutant copies request_wdata into wdata_q in every clk_core cycle instead
of on the edge that passes the synchronized toggle on. The pclk side loads the
request fields only when an access starts, which is in the edge that flips the
toggle unless the clk_core logic is in reset, and holds them until the
acknowledge returns, apb_slverr ends the access or an APB reset abandons it.
clk_core reads wdata_q at the start of a window access and in the answer cycle
of a register write, one and two edges after it is taken and no later than the
edge that returns the acknowledge, so every read finds the value that the
design takes. After an APB reset, a new access, which the master drives after
a pclk edge, can load the fields at the second pclk edge after the toggle (40
ns later) at the earliest. The last read finds the value that the mutant
copied at most 37.6 ns after the toggle at the rated clocks. A reset of either
side also cancels a start not yet made, since it returns the request toggle
and taken_q to 0 together. The crossing bench passes on a copy with the mutant
written in (4,272, 4,716 and 4,704 trials, 0 errors), and so does the APB unit
bench. The mutant stays listed.

The gate-level runs of the new bench run, the layout and a whole sign-off
run were not made for this record.

Mutant check after the mends of release 1.3
-------------------------------------------

The RTL merged at commit 44575ec (pairing by earliest start, the widened
solve, NOISE held per pair, and the cut, overrun and FIFO mends) moves the
draw again. The check was run at commit 97db5ca, with the six cases of the
faults of release 1.3 in the bench, by ``signoff run signoff/xpic.toml -j 3
--only lock,design,bench,coverage,mutants``. Every check of that selection
passed.

.. table:: Mutant check and coverage at commit 97db5ca

   ========================  ===========================  ==============
   Item                      Result                       Bar
   ========================  ===========================  ==============
   All modules               26 of 30 (4 proved equal)    26 of 30
   Control logic             16 of 20 (2 proved equal)    14 of 20
   Lines                     99.4% (2,065 of 2,077)       90%
   Branches                  97.7% (1,039 of 1,063)       90%
   Bench runs                12, all pass
   Mutant run time           929 s, three jobs
   ========================  ===========================  ==============

Seven of the eight survivors are those of commit db8dcad under the numbers
of the new draw: 8 (was 7), 25, 29 (was 30), 94, 96, 104 and 105, for the
reasons given above. Survivor 33 is new.

.. code-block:: text

   33  (all): rtl/xpic_filter_window.sv:95: u_filter.g_window[1].u_window.shift
       inverted as the condition of 'shift ? at_count[i / 2] : at_count[i / 2 - 1]',
       in the logic of u_filter.g_window[1].u_window.g_sample[4].second

The mutant changes slot 4 of window 1 only when a read lands while the fill
level is one pair, or two pairs while the window shifts. A window starts at 0
pairs and each landing adds two, and the filter never shifts a window that
holds fewer than six pairs (the proof of survivor 6 above), so below six pairs
the level is 0, 2, 4 or, after a shift from six, 5. Neither case is reached,
and no test can catch the mutant. It stays listed.

At N = 4 (run 75)
-----------------

The whole sign-off run of run 75 (commit 3560359, N = 4) drew the mutants
again on the repaired RTL. The following table gives its figures.

.. table:: Mutants and coverage at N = 4 (run 75)

   ========================  ===========================  ==============
   Item                      Run 75                       Bar
   ========================  ===========================  ==============
   All modules               27 of 30 (4 proved equal)    at least 85%
   Control logic             16 of 20 (2 proved equal)    at least 70%
   Lines                     99.4%                        90%
   Branches                  97.7%                        90%
   ========================  ===========================  ==============

The seven survivors are 8, 25, 30, 94, 96, 104 and 105, each one of those
explained above under the same location (30 is the APB request-toggle
comparison of rtl/xpic_apb_regs.sv, 29 in the draw at commit 97db5ca).
Survivor 33 of that draw was not drawn this time.

After the faster solve and filter (commit 6e407d7)
--------------------------------------------------

The mutants were drawn again on the RTL with the reciprocal square root in
eight cycles, the back substitution reading on both ports from three lanes
on and the filter windows' read at the step boundary, by ``signoff run
signoff/xpic.toml -j 6 --only lock,design,bench,coverage,mutants`` on a clone
of commit 6e407d7. Every check of that selection passed. The following table
gives its figures.

.. table:: Mutants and coverage at commit 6e407d7

   ========================  ===========================  ==============
   Item                      Commit 6e407d7               Bar
   ========================  ===========================  ==============
   All modules               27 of 30 (90%)               at least 85%
   Control logic             16 of 20 (80%)               at least 70%
   Lines                     99.5%                        90%
   Branches                  97.9%                        90%
   Mutant run time           605 s, six jobs
   ========================  ===========================  ==============

The seven survivors are those of run 75 under the numbers of this draw: 8
(filter window slot select), 25 (stage 2 of a Gray synchronizer never
reset), 30 (APB request-toggle comparison), 93 (capture state RUN), 95
(solve state ST_TAPS for tap_valid), 103 (V reader turn inverted) and 104
(solve schedule SCH_FACTOR in the window's imaginary write), each explained
above under the same location. The proof of survivor 6 (``make
survivor6_proof``) still holds on the changed window: 8 assertions proved in
8 s at commit 6e407d7.
