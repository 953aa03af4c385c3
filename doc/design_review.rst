.. -----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their fixes
.. -----------------------------------------------------------------------------

===============================================================================
XPIC design review
===============================================================================

1 Faults found in the plan
===============================================================================

The plan, the first version of the specification, was reviewed before design
work by reviewers who had no part in it. They worked concrete cases through it
and reported only faults that they could show. The rows DR-1 to DR-13 come
from the first review. The rows SR-1 to SR-5 come from a second review of the
fixed plan and hold for it. Every fix is now in the specification or the
interface specification.

The last column names what covers each fix in the repository at commit
cf1980a, with the solve and stall figures of rows DR-1, DR-2 and DR-6 given
at the chosen N = 4 (commit 912f2cb). A case is one of the top-level bench's cases (tests/cases, listed in
design.json), which the sign-off bench runs, with the part of the case named
in brackets. A unit bench is under tests/unit, a run is a record in runs/, and
the floorplan check is scripts/check_floorplan.py, which fails on the bad
floorplan of tests/cases/floorplan_bad. Where nothing covers a fix yet, the
column says so.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With staggered plans (H bursts at 0, 770 and 1,540 symbols, V at 385
       and 1,155) a pairing window of 384 symbols left every burst alone.
       Each cost a full solve and 3,072 filter cycles, and the ring overran by
       the seventh burst.
     - serious
     - Any overlap pairs, up to an offset of 511 symbols. A burst alone uses a
       12x12 direct-path solve and 12 MACs a symbol, so two alone bursts cost
       less than one pair.
     - case review_plans (staggered), unit bench aligner (staggered),
       solve cycle model (alone burst 971 cycles at N = 4, 977 in the unit
       bench solve)
   * - DR-2
     - The Cholesky banks give two complex accesses a cycle whatever N is. A
       left-looking 24x24 factor then needs about 1,450 cycles alone, and the
       solve took about 3,200 cycles at N = 8 and missed 25,600/N at N = 10
       and 12.
     - serious
     - Pivot rows are held in registers, or entries packed to give a complex
       word a port, so that the banks feed N/2 lanes. The solve latency is
       budgeted at 360 symbols (19,125/N cycles) and counted by a cycle model
       before its RTL.
     - solve cycle model (3,031 of 4,781 cycles at N = 4), unit bench solve
       (3,037 cycles), case workload (pair_cycles 6,351.6)
   * - DR-3
     - SRAM ports used by two regions lost their clock. A UW read of the
       capture banks with the filter region closed saw a stopped clock, and
       every APB load of ls0 and ls1 under a closed solve gate ended with
       apb_slverr, so no table could be loaded.
     - serious
     - Each port has one owner region, and a request from another unit raises
       the owner's wake and waits. An APB access to a closed region wakes it
       and holds apb_ready low. apb_slverr answers only an access during a
       clk_core reset.
     - case review_tables (after idle, swap), case wake (every region
       closed), unit bench apb (window access to a closed region)
   * - DR-4
     - One valid, one last and one tag served both polarizations, so the
       output could neither mark a burst alone nor name two bursts.
     - serious
     - Each polarization has its own valid, last and tag under a shared
       sym_ready. The interface specification, section 4, gives the beat
       order of paired, offset and alone bursts.
     - beat, tag and order checks in every case, case review_plans (alone),
       unit bench filter
   * - DR-5
     - An N that does not divide 48 leaves no time to switch pairs. At
       N = 10 a pair costs 2,560 cycles, exactly 25,600/N.
     - serious
     - N is chosen from 4, 6, 8 and 12, and the choice also checks the solve
       budget and the outline cap.
     - run 1 (trial synthesis), solve cycle model at N = 4, 6, 8 and 12
   * - DR-6
     - The ring was checked for overrun only when a descriptor was matched.
       With an offset of 384 symbols the oldest sample had about 140 symbols
       (930 cycles at N = 8) of ring left, and a longer hold of sym_ready sent
       the next burst's samples out under this burst's tag.
     - serious
     - The write index is compared in every cycle with the oldest index that
       each queued or running burst needs. An overtaken burst ends early with
       a last beat and the drop flag, and is counted. The interface states the
       longest stall that loses nothing (78 symbol periods).
     - case review_tables (stall at 1,035 cycles without loss, stall of
       9,000 cycles with cuts, offsets of 511 symbols and 1,023 samples with
       the lossless stall, offset of 1,023 samples cut by a stall of 3,105
       cycles)
   * - DR-7
     - Pairing could not be decided from descriptors alone. With the V plan
       idle, H bursts waited for a partner for ever. With H0 at 0, V0 at 300
       and H1 at 512, the outcome of H0 hung on a later descriptor.
     - serious
     - Each burst is decided at its start plus 448 symbols, in start order,
       against the descriptors already received, with ties to the earlier
       start and then to H. A late descriptor is processed alone if its
       samples are intact, and otherwise dropped and counted. The descriptor
       lead is 576 symbols (SR-2).
     - case review_plans (look-ahead, idle V, late), unit bench aligner
       (look_ahead, idle_v, late)
   * - DR-8
     - A reset of one domain alone lost the sample time base. After rst_smp_n
       two or three samples a polarization were lost and every later start was
       off by that count. After rst_core_n the count restarted at an arbitrary
       point.
     - serious
     - The channelizer marks each frame's first sample with smp_frame, and
       descriptor starts count from it. After a reset of clk_smp or clk_core
       logic the time base is invalid, a status bit is set, and descriptors
       are dropped and counted until both streams show a mark.
     - case reset_alone (each reset alone in mid-traffic, then the next
       pairs), case reset_min, unit bench capture (smp_reset, core_reset)
   * - DR-9
     - The three-band floorplan did not fit a 2,350 um square. Pins on every
       macro face make the stack 4 x 416.5 um plus channels, the middle band
       ran at 88 to 96% local density, and the channels were the only routes
       to the outer rows.
     - serious
     - Utilization (55%) is taken over the placeable area, which excludes the
       macros, their halos and the channels, the strips beside the outer rows
       included. The outline is a 2,585.2 um square, and the outline set at
       freeze stays within 7 mm2, which bounds N to 8 or below.
     - floorplan check, runs 13 to 31 (outline against overflow), acceptance
       report (utilization at the start of placement)
   * - DR-10
     - The insertion window could not hold at ff. Tree cells are 2.1 to 2.8
       times slower at ss (clkbuf_16 0.342 ns against 0.162 ns, sdlclkp_4
       0.459 ns against 0.188 ns), so a 3.5 ns tree at ff is over 7 ns at ss.
     - serious
     - The window is read at ss, the corner at which the neighbours' 4 ns
       trees are quoted. The ff figure is reported, and the skew limit holds
       at both corners.
     - acceptance report, insertion and skew at ss and ff (run 79)
   * - DR-11
     - The kit's usual inferred clock gate has no test pin. In shift mode a
       gate whose enable decodes to 0 stops its flops and the pattern is lost.
     - serious
     - Local gates are inferred as sdlclkp cells with the test enable on
       scan_en.
     - scan shift simulation through every chain (run 79), whose case of a
       regional gate without its test enable fails
   * - DR-12
     - The SRAM read budget left out skew and OCV, so about 2.6 ns remain
       rather than 3.6 ns, and the dout pin's 27.6 fF limit bounds the wire
       to about 150 um. The unused clk1 pins of ls0 and ls1 carry no clock.
     - minor
     - dout registers are placed within 100 um of their pins. The unused clk1
       pins are tied low and left out of the insertion target, which the
       acceptance report states.
     - floorplan check of the read data registers (run 31, farthest
       20.7 um), placed timing (run 31), acceptance report (tied clk1 pins
       left out)
   * - DR-13
     - Bits 7 and 8 of the read port's address lie on the macro's south face,
       not only on its east and north faces.
     - minor
     - Pin faces are taken from the LEF by query and never assumed.
     - floorplan check of macro orientation from the LEF, which fails on
       the bad floorplan
   * - SR-1
     - The stored 8x8 correction is right only when both unique words arrive
       in the same samples. Offset pairs and bursts alone got a wrong channel
       estimate.
     - serious
     - The LS table also holds a 4x4 correction for each unique word. An
       aligned pair (same start, same UW pair) uses the 8x8, every other pair
       the 4x4 of each word (specification, sections 7.4 and 10).
     - case review_plans (alignment: other UW pair, odd and even offsets),
       unit bench solve (aligned, odd and alone pairs)
   * - SR-2
     - Pairing in start order locked onto the wrong partner. With H0 at 0,
       H1 at 512, V0 at 400 and V1 at 912, H0 took V0 (overlap 112) although
       H1 overlaps V0 by 400.
     - serious
     - A burst pairs only if no other known undecided burst of its own
       polarization overlaps the candidate more, and is otherwise processed
       alone. The descriptor lead is 576 symbols, so every rival is known at
       decision time (specification, section 9).
     - case review_plans (rival), unit bench aligner (second_review)
   * - SR-3
     - Descriptor starts did not say which frame they counted from, so a
       descriptor sent near a frame mark was placed against the wrong mark.
     - serious
     - The FRAME_LEN register and a 2-bit frame field in the descriptor. The
       start is converted to one continuous sample index on receipt
       (specification, section 8).
     - case review_plans (frame wrap), unit bench aligner (frames). No case
       takes a descriptor in the cycle of a frame mark
   * - SR-4
     - After a sample-clock reset, descriptors already taken and bursts in
       progress were left undefined.
     - serious
     - At a loss of the time base every queued descriptor and pair is flushed
       and counted. A burst already started on the symbol port ends with a
       last beat and the drop flag, and one not started is dropped.
     - case reset_alone (rst_smp_n in mid-burst with descriptors queued),
       unit bench aligner (flush)
   * - SR-5
     - A core reset alone during a table load could leave a half-loaded LS
       table active.
     - serious
     - After a core reset both tables are invalid (STATUS.table_valid = 0),
       and bursts are dropped and counted in CNT_NOTABLE until software loads
       and swaps a table. A swap takes effect at once when no pair is being
       solved.
     - case reset_alone (rst_core_n in mid-traffic, bursts before and
       after the swap), case reset_min. No case resets the core during a
       table load

2 Faults found in the implementation
===============================================================================

The faults below were found in the RTL, the bench and the flow after the
reviews, by the benches, the runs and the floorplan check. Each is fixed in
the commit named, and the specification states the behaviour as built.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IM-1
     - The solve read the later burst's unique word before the capture had
       written it and counted the unwritten samples as an overrun, so pairs
       offset by 500 and 511 symbols were abandoned.
     - serious
     - The solve holds its reads until the later unique word is captured
       (commit 9624c14).
     - case review_tables (offset 500, offset 511)
   * - IM-2
     - STATUS.smp_in_reset came from the capture region, whose clock stops
       when the region is closed, so the bit was stale with the block idle.
     - minor
     - The bit comes from a synchronizer on the always-on clk_core branch
       (commit f1954f8).
     - case wake (smp status, every region closed)
   * - IM-3
     - A simulation that started with the synchronized core reset already
       low left the solve, filter and output regions unreset, because their
       gates stayed closed and an asynchronous reset acts there only on an
       edge. The top-level bench failed from random starts.
     - serious
     - The regional enables reset to 1, so every region clocks during the
       core reset (commit c06fac1). desc_*_ready and sym_*_valid are held low
       by the synchronized core reset (commit 5a7e523).
     - every case, since the bench starts from random register values,
       unit bench clocks (gates open in reset)
   * - IM-4
     - Synthesis read a variable part-select into a variable element of a
       packed array in the solve's unique-word register otherwise than the
       simulator did, so the synthesized correlations differed from the RTL.
     - serious
     - One register per polarization with fixed slices (commit b64d891).
     - sign-off's gate-level simulation and equivalence check (run 79)
   * - IM-5
     - Under strict priority for the solve's unique-word reads a filter
       window waited out a run of 128 reads, and each pair lost about 220
       cycles (3,276 cycles a pair at N = 8).
     - serious
     - A window that loses its read is served in the next cycle
       (commit eb6c51f).
     - unit bench filter (with the solve's read runs), case workload
   * - IM-6
     - A swap written in the cycle of the pending swap's acknowledge kept
       swap_req high after the acknowledge, although the solve serves one
       swap for each high period of swap_req.
     - minor
     - A swap written while one is pending joins it, also in that cycle
       (commit 0b9a094).
     - unit bench apb (two writes for one swap), case review_tables (swap)
   * - IM-7
     - The read data registers of run 11 lay up to 175.9 um from their
       memory pins, beyond the 100 um of the read budget, after repair
       moved them out of the middle band.
     - serious
     - Each register keeps its place beside its pin through repair
       (commit 57c0f61).
     - floorplan check (run 31, farthest 20.7 um)
   * - IM-8
     - The setup repair at placement buffered long wires and ended 13 to
       26 ns short when timed in full.
     - serious
     - The repair only sizes cells, and only up (commits d1a55c4 and
       aeb3e0f).
     - run 18 (clk_core slack +0.166 ns)
   * - IM-9
     - The capture region's gate took its enable through two inverters that
       synthesis placed after ``region_on[0]``, because the same register
       also loads the units, so the enable was not one wire from its register
       (runs c1 to c5).
     - minor
     - A copy of each enable register for its gate alone (commit 0951b9d).
       From scan stitching on, the enable net carries
       only the gate and a buffer of the scan path, and is held from repair.
     - the clock stage's enable check and the acceptance report's direct
       item, which fail unless each GATE pin is driven by the Q pin of
       ``u_clocks.gate_enable_q[N]`` with no cell between; each fails on a
       copy of the database with a buffer before the capture gate
       (``make enable_check_fails``, ``make acceptance_fails``)
   * - IM-10
     - If the V mark of the first frame is missed (V marked one cycle before H
       and the capture opens between them) and the next frame's marks reach
       the core together, the time base becomes valid there with the H index
       leading the V index by FRAME_LEN, and a pair's descriptors are dropped
       as late. A missed H mark followed by a V mark a cycle ahead of its H
       mark leaves V leading H, and the pair is lost to overrun. The model
       did the same, so the bench passed.
     - serious
     - fixed. A stream that shows another mark while it waits for the other
       stream's first mark counts from that mark, also when the other
       stream's mark comes a cycle later or, for a waiting H stream, in the
       same cycle, as the specification (section 8) states (commit 791ffb6).
     - case time_base (missed V mark, next V mark a cycle ahead; missed H
       mark, next marks together), and cases missed_v_mark and missed_h_mark,
       which failed on the RTL of commit 020ecd9 (CNT_LATE 2 and CNT_OVERRUN
       2, and the pair never came out) and pass at commit 02d3a84, among the
       sign-off bench runs
   * - IM-11
     - With a balanced clock tree the filter's bank address path missed by
       2.97 ns (run 34): about 5.5 ns of logic from a window counter through
       the grant and the word increment, then 1.2 mm of wire to the address
       registers beside the south memories.
     - serious
     - The granted index is registered beside the windows and the bank
       addresses once more beside the banks, one more cycle of read latency
       (commit 020ecd9).
     - unit bench filter (five-cycle reads, 4,111 cycles a pair), the eight
       bench runs; run 35 places at +0.127 ns
   * - IM-12
     - The clock tree misses the insertion window and the skew limit at ss
       on sign-off's extraction: 3.887 to 4.941 ns, skew 1.054 ns (run 42).
       Each of the tree's ten to fourteen stages reads 0.03 to 0.1 ns slower
       extracted than estimated, and the 150 ps sink slew at tt that
       sign-off asks needs smaller leaf clusters, hence more stages.
     - serious
     - open, listed in signoff/pending with its figures
     - acceptance report
   * - IM-13
     - With frames of 64 samples or fewer, a stream whose first mark is
       missed (the capture opens between the two marks of a frame) never
       writes more than 64 samples before the other stream's mark, so its
       mark is never discarded and it pairs with the other stream's mark of
       the next frame. Its index then leads by one frame, against the
       specification's rule that a missed mark delays the time base by one
       frame (section 8). Frames of up to 128 samples fail the same way when
       the marks lie apart (40 samples in frames of 100). The model did the
       same, so only checks against the case's own marks saw it.
     - serious
     - fixed. The pairing limit follows FRAME_LEN: 64 samples, or
       (FRAME_LEN - 1) / 2 rounded down where that is smaller, so it stays
       below half a frame (commit 3edde34 for the specification and the
       model, commit 76ce18f for the capture, which registers the limit).
       FRAME_LEN lies from 5 to 16,777,215 or is 0, and the marks of one
       frame must pair a sample inside the limit (commit 9c23f38).
     - capture unit bench (short_split_v, short_split_h, short_skew_v and
       short_skew_h, listed misses until commit 76ce18f; skew_100, skew_limit,
       split_3 to split_5 and frame_len_2, which fail on commit 6f2af2e),
       case short_frames (failed from beat 513 on commit 6f2af2e, passes at
       commit 76ce18f), among the sign-off bench runs; the limit at P and
       P + 1 samples in the capture unit bench (limit_66 and limit_130,
       commit 61a5062) and case mark_limit at a clk_core period of 16 ns
       (commit db8dcad)

3 Review of the matched clock tree
===============================================================================

The clock structure of release 1.2 (specification, section 16: the
insertion budget, the matched levels, their sizing and balance) was reviewed
before its construction was taken into the flow, by a reviewer who had no
part in the plan and was given only the statement of work and that section.
The reviewer worked the nearest and farthest sinks at ss and ff, a region
woken two edges before it must clock, the shift mode through every gate, the
routing of the long levels in the channels and the memories' read half cycle
through the plan, and reported the findings below. The fix column gives what
changed in the section; the last column names the run or report that covers
it (run 70 is the set of clock-tree trials and builds recorded in
runs/r70_matched_tree.rst).

The cases that held are recorded in runs/r76_doc_history.rst.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The levels table gave levels 4 and 5 0.26 to 0.38 and 0.23 to 0.35
       ns at ss, but a level-4 wire with 8 full-size children takes 0.50 ns
       and a level-5 node with 16 taps 0.48 to 0.71 ns by the section's own
       model; a sink under the largest fanouts reaches 4.72 ns on the
       estimate.
     - serious
     - The table gives 0.26 to 0.50 and 0.23 to 0.48 ns with the children's
       inputs counted, level 5 takes at most 10 children, the section
       states that every child has its own wire from its parent's place,
       and the clock stage sizes each level's inverters to their load.
     - clock stage insertion report and acceptance report of run 70
   * - CR-2
     - Sizing and the first level's delay cells only add delay, and the
       cells bring every tree to the latest one, so no step places the trees
       in the window: the section's ranges give 3.39 to 4.34 ns at sign-off.
     - serious
     - open. No step can make a branch earlier than its full-size cells
       allow; the latest branch sets the floor, and the window is missed
       above while it lies later than 3.80 ns on the estimate.
     - acceptance report of run 70; signoff/pending, insertion row
   * - CR-3
     - The skew budget of 0.54 ns did not count the estimate's spread
       against extraction (0.15 ns from run 47) inside the window's 0.5 ns,
       nor plus-or-minus route tolerances, nor the residual between trees.
     - moderate
     - The budget is split against the window: 0.35 ns on the estimate and
       0.15 ns for the extraction spread, with lines for the tolerances
       (0.07 ns) and the trees' residual (0.04 ns).
     - acceptance report of run 70 (skew at ss)
   * - CR-4
     - The section aligned clk_smp and pclk to clk_core's mean in one place
       and to the latest branch in another, and bounded neither tree's
       spread.
     - minor
     - One reference, the latest first-level branch at ss on the estimate,
       and the trees' own skew of 0.1 ns are stated.
     - sign-off's clocks group and the scan shift simulation
   * - CR-5
     - The new tree was said to be two stages shorter than run 69's nearest
       paths; it has as many (seven below the gate). Two run 69 rows listed
       one inverter too many.
     - minor
     - Corrected in the section.
     - section 16
   * - CR-6
     - The route lengths disagreed with the coordinates: the east strip's
       ends and the die's corners lie up to 2,560 um from the split.
     - minor
     - The section gives where cells can stand (the hard blockages close
       the east strip below 445 um and above 2,141 um, and the west strip's
       corners hold the farthest sinks at 2,390 um) and the empty corners'
       distance.
     - section 16; the planner's report of drivers beyond reach
   * - CR-7
     - The sink counts per area left 597 sinks unaccounted.
     - minor
     - Corrected (597 in the other strips and the east column's gaps).
     - section 16
   * - CR-8
     - The ff speed ratio of 2.1 to 2.8 disagreed with the section's tables
       (2.7 to 3.3).
     - minor
     - Corrected to run 69's ratios.
     - section 16

4 Review of the amended budget
===============================================================================

The amended clock budget (specification, sections 16.2 and 16.3) and its
construction in flow/cts.tcl and flow/clock_plan.py were reviewed by a
reviewer who had no part in them, with the statement of work, the plan and
section 3 above. The reviewer was given the latest and earliest sinks of
run 71 and of trial 17
of run 72 (runs/r72_fourth_attempt.rst), traced stage by stage at ss and ff,
and both acceptance reports, and worked the latest and the earliest sink at
both corners, the shift mode through every gate, the skew budget against the
measured spread and the table of causes against the code. The fix column
gives what changed; the last column names the run or report that covers it.

The cases that held are recorded in runs/r76_doc_history.rst.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-9
     - The estimate's error against extraction depends on the branch: in
       trial 17 the earliest sink read 0.150 ns later on the estimate than
       on extraction and the latest 0.111 ns earlier, and the filter tree's
       small branch moved 0.172 ns on its mean. The section gave one offset
       of 0.08 to 0.10 ns and blamed the early tail on sizing; the leaf
       padding, judged on the estimate, cannot see it.
     - serious
     - Run 73's record gives the error by branch. Section 16.4 gives the
       closure stage, which balances the routed tree on sign-off's
       parasitics; no whole sign-off run has measured it yet. Open: the
       clock wires are calibrated on release 1.1's tree.
     - acceptance report of run 73; signoff/pending, insertion row
   * - CR-10
     - Trial 17 spreads 0.597 ns against a window of 0.5 ns, so no common
       shift fits it, and the budget's lines (0.35 ns on the estimate, 0.04
       ns between trees) read 0.454 and 0.189 ns.
     - serious
     - open, as CR-2. The late side is set by the filter tree's full-size
       paths (a level-3 wire of seven children over 748 um), which no step
       makes earlier. Run 73's record gives the limiting stage and the
       figures.
     - acceptance report of run 73; signoff/pending, insertion and skew rows
   * - CR-11
     - 147 leaf drivers are still beyond reach (filter 109, by up to 1,223
       um); misses at levels 2 to 4 still go to the nearest node, and 11
       taps stand 409 to 1,316 um from a driver.
     - moderate
     - open. The count is reported by the clock stage and given in run 73's
       record; the stage fails only on a tap of more than 12 leaf drivers.
     - clock stage log of run 73
   * - CR-12
     - The level table and the uniform path of section 16.2 do not describe
       the built tree: stage delays outside the table's ranges, routes
       outside the tolerances (the planner widens a tolerance up to four
       times), two taps on some level-5 wires, and the clkbuf_16 and delay
       cells below the gates.
     - moderate
     - Section 16.2 states these departures, and run 73's record gives
       their figures.
     - section 16.2; run 73
   * - CR-13
     - A tap with one leaf driver cannot be slowed by sizing it down (its
       sinks read 3.630, 3.582, 3.566 and 3.579 ns at clkinv_16 to
       clkinv_2, since the lighter load speeds the level above), and the
       levels are sized before the taps change their loads.
     - moderate
     - open; such taps are left to the leaf padding.
     - clock stage log of run 73
   * - CR-14
     - The section said the ECO stage evens the routed tree; its clock
       round changed no cell in trial 17, since the tree is held.
     - moderate
     - The section now names what acts after the clock stage: the finish
       stage grows a tree inverter that reads over 0.45 ns on the routes.
       Section 16.4 gives the balance on the routed wires.
     - section 16
   * - CR-15
     - Trial 17 ran older code than the section described (taps within 0.40
       ns, clk_smp and pclk within 0.45 ns), so no figure stood for the code
       as written, and the section said no review was held.
     - moderate
     - The code was measured by run 73 (make signoff), whose record gives
       the figures, and this review is recorded here.
     - run 73
   * - CR-16
     - Run 71's second branch had 105 sinks, not 93; the trunk comparison
       mixed its end points (214 um and 0.04 ns, not 311 um and 0.06 ns);
       the offset held for three regions only; the shift-mode reference
       omitted the 500-sink rule; a comment overstated the gate's gain; a
       list was built and never read.
     - minor
     - Corrected in the section and the code.
     - section 16; flow/cts.tcl

5 Review of the pairing order and the solve's precision
===============================================================================

The pairing rule of commit 9dcc93c (specification, sections 9 and 13,
interface specification, section 4.5) and the solve arithmetic of commit
1ccec40 (specification, sections 7.5, 10 and 12.2) were reviewed on the merged
tree of commit 44575ec, apart from their design, with the statement of work,
the plan and both specifications. What was worked and run, and the cases that
held, are recorded in runs/r76_doc_history.rst.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-17
     - Synthesis of the block at N = 6 gives 121,030 cells at commit 44575ec
       against 92,627 at commit 766b46a, 28,403 more (31%) and 38% over the
       statement's 88,000. Section 1.1 still gives 90,870, and its rule now
       picks N = 4 (97,622 cells). At the frozen outline the cells and taps
       would fill about 66% of the rows (estimate, run 73's 54.4% plus
       241,500 um2 of synthesized cells over 2,133,113 um2 of rows), and 55%
       would need an outline of at least 7.1 mm2, over the 7 mm2 cap.
     - serious
     - N = 4, by the rule of the specification, section 1.1: 95,848 cells at
       commit 57efbaf (9% over 88,000), and an odd-offset solve within the
       budget of 4,781 cycles. The outline stays 2,585.2 um square. Closed
       for the cell count and the outline. The utilization at the start of
       placement (55.5% in run 79) is over the target of 55% and stays open
       in signoff/pending.
     - synthesis at commit 57efbaf, sign-off bench at N = 4 (17 of 17,
       pair_cycles 6,351.6, commit 912f2cb), unit bench solve with two lanes,
       runs/r74_lane_count.rst (lane count and placement density),
       runs/r75_make_signoff.rst (acceptance report)
   * - CR-18
     - The interface specification, section 4.5, keeps the solve times of
       the previous arithmetic (2,397, 1,419 and 777 cycles at N = 6) for
       the spacing of short bursts that loses nothing. Fourteen pairs of H
       64 symbols at s and V 64 symbols at s + 1, 542 samples (2,399 cycles)
       apart, lose the last seven pairs at commit 44575ec (the output stops
       after beat 448 of 896) and are sent whole at commit 37fdccc.
     - moderate
     - The interface specification, section 4.5, gives no spacing of short
       bursts that loses nothing (commit 3fc084f). Plans whose bursts of a
       polarization start closer than 1,024 samples get no stall margin and
       can lose bursts, and the solve times quoted are those of section
       12.2.
     - top-level runs at N = 4 on the RTL of commit 81a25dc, with case files
       built from the case generator's classes and not kept: fourteen pairs
       of H and V 64 symbols offset by one sample, sent whole 459 samples
       apart, the last two dropped 400 samples apart (specification, section
       13.3)
   * - CR-19
     - Section 13.3 says that one wait behind a pair of a 512-symbol burst
       and a 64-symbol burst offset by one sample fits the ring at N = 6
       with 31 samples left, from ages measured with the previous solve. The
       plan V 512 symbols at s, H 64 at s + 1 and H 64 at s + 129 drops the
       third burst at commit 44575ec (it is never sent), while commit 37fdccc
       sends it whole.
     - minor
     - Section 13.3 gives the ages measured with the new solve (commit
       3fc084f). The third burst is read at 1,793 samples at N = 4, 239
       samples inside the ring, and is overtaken from N = 6 on.
     - top-level run of that plan at N = 4 on the RTL of commit 81a25dc
       (case file not kept): all three bursts sent whole, the pair read at
       1,366 samples and the third burst at 1,793
   * - CR-20
     - The interface specification, section 4.5, and the specification,
       section 9, hold the 78-symbol stall and the late margin of 256
       samples at N = 12 up to 16 Msym/s. There the odd-offset solve of
       2,653 cycles lasts 799 samples, over the budget's 720. At N = 12 and
       16 Msym/s the pair of H 512 symbols at s and V 512 at s + 1,023 with
       sym_ready low for 518 cycles (78 symbol periods) is cut (drop flag on
       beat 12, CNT_OVERRUN 1), and a burst whose descriptor is taken 1,780
       samples after its start is dropped. Both pass at commit 37fdccc with
       N = 12. N = 8 misses by the same sums (2,589 cycles, 780 samples), and
       section 4.5 does not exclude it.
     - moderate
     - The specification, section 13.2, and the interface specification,
       section 4.5, state the limits at N = 8 and 12 (commit 3fc084f). At the
       chosen N = 4 the solve meets its budget.
     - at N = 4, case review_tables (the pair offset by 1,023 samples, read at
       1,612 samples, sent whole with sym_ready low for 1,035 cycles and cut
       with 3,105, commit 912f2cb) and a top-level run of a descriptor taken
       1,780 samples after its start, processed alone and sent whole with its
       first window read at 1,932 samples (RTL of commit 81a25dc, case file
       not kept). Neither plan was run at N = 8 or 12
   * - CR-21
     - Figures of the previous solve remain in section 12.1 (2,263 cycles at
       N = 12, now 2,653), in section 13.2 (an alone solve of 222 samples at
       N = 8, now 252, and odd-offset solves of 448, 541, 683 and 1,025
       samples with own terms of 1,603, 1,696, 1,838 and 2,180, now 457, 614,
       780 and 1,199 and 1,612, 1,769, 1,935 and 2,354, beside ages measured
       at commit 9dcc93c), and in rows DR-1 (771 cycles, now 871) and DR-2
       (2,391, now 2,711).
     - minor
     - Corrected (commit 3fc084f). Section 12.2 is the one source of solve
       times, and rows DR-1 and DR-2 give the cycle model's figures at the
       chosen N = 4.
     - section 12.2 as the one source of solve times
   * - CR-22
     - The precision holds only at high input levels. The taps (Q2.13) grow
       as the level falls and saturate below about -36 dBFS, and the band is
       only shifted right, so at -40 dBFS its largest diagonal uses 17 to 18
       of its 26 bits. With the quantization noise counted the study's worst
       loss is 0.238 dB at -34 dBFS, 3.76 dB at -37 dBFS (35 dB SNR) and
       15.4 dB at -40 dBFS, where 15 dB SNR already loses about 3.3 dB, as
       with the previous formats. The specification states no range of
       input level.
     - moderate
     - The specification, section 7.5, and the interface specification,
       section 2, state the input levels within which the precision holds,
       -9 to -35 dBFS with NOISE counting the quantization noise, and
       section 7.5 gives each level from -3 to -40 dBFS. The range is a
       specification. The formats are unchanged.
     - precision study with --quantization on the model of commit 81a25dc,
       seeds 1 to 3 at the range's ends: at most 0.451 dB at -9 dBFS and
       0.226 dB at -35 dBFS
   * - CR-23
     - Section 9 counts in symbols that the 576-symbol lead makes every
       rival known. In samples a rival can start at b0 + 2,045, as with H 512
       symbols at 0, V 512 at 1,023 (1 sample shared) and H 512 at 2,045 (2
       samples shared with V). That descriptor, presented with the full lead
       at 893, meets desc_h_ready low from 887 and is taken after the
       decision at 896, so the first H pairs with V and the last goes alone.
       Taken at 886 it makes the first H go alone and the last pair with V
       (aligner model, which rejects a descriptor taken at 893).
     - minor
     - Section 9 counts in samples: a rival's descriptor taken with the lead
       is taken before the hold from b0 + 887, and one that meets the hold is
       taken after the decision with less than the lead. The interface
       specification, section 3.2, counts the lead from the edge at which a
       descriptor is taken and says how early a source must present it.
     - unit bench aligner, case lead_hold (the finding's plan with the last
       descriptor presented at b + 893 and at b + 884, commit 2c57757)
   * - CR-24
     - No case runs the pair that sets the 78-symbol figure. Case
       review_tables holds sym_ready low for 690 cycles behind offsets of
       400 samples (stall 78) and 1,022 samples (offset 511), both even with
       a solve of 1,547 cycles, not the odd offset of 1,023 samples with a
       solve of 2,717. That pair is sent whole with the stall at commit
       44575ec.
     - minor
     - Case review_tables runs that pair with sym_ready low for 4,143/N
       cycles (1,035 at N = 4) and then with a stall three times as long,
       which must cut it.
     - case review_tables (offset 1023, stall cut; commit 912f2cb), sign-off
       bench 17 of 17 at N = 4
