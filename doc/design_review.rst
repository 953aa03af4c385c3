.. -----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their fixes
.. -----------------------------------------------------------------------------

===============================================================================
XPIC design review
===============================================================================

1 Result
===============================================================================

The plan, the first version of the specification, was reviewed before design
work by engineers who had no part in it.
They worked concrete cases through it and reported only faults that they could
show. The rows DR-1 to DR-13 come from the first review. The rows SR-1 to SR-5
come from a second review of the fixed plan and hold for it. Every fix is now
in the specification or the interface specification. No test or run named in
the last column has been made yet, so each is still to be written and run.

The findings are listed below.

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
     - testbench run with a staggered plan, solve cycle model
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
     - cycle model figure in the specification, section 12.2, workload run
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
     - testbench runs of the first pair after idle and of a table load right
       after reset and with the beam idle
   * - DR-4
     - One valid, one last and one tag served both polarizations, so the
       output could neither mark a burst alone nor name two bursts.
     - serious
     - Each polarization has its own valid, last and tag under a shared
       sym_ready. The interface specification, section 4, gives the beat
       order of paired, offset and alone bursts.
     - tag and order checks in every testbench run
   * - DR-5
     - An N that does not divide 48 leaves no time to switch pairs. At
       N = 10 a pair costs 2,560 cycles, exactly 25,600/N.
     - serious
     - N is chosen from 4, 6, 8 and 12, and the choice also checks the solve
       budget and the outline cap.
     - trial synthesis record in runs/
   * - DR-6
     - The ring was checked for overrun only when a descriptor was matched.
       With an offset of 384 symbols the oldest sample had about 140 symbols
       (930 cycles at N = 8) of ring left, and a longer hold of sym_ready sent
       the next burst's samples out under this burst's tag.
     - serious
     - The write index is compared in every cycle with the oldest index that
       each queued or running burst needs. An overtaken burst ends early with
       a last beat and the drop flag, and is counted. The interface states the
       longest stall that loses nothing (80 symbol periods).
     - testbench back-pressure run beyond that stall
   * - DR-7
     - Pairing could not be decided from descriptors alone. With the V plan
       idle, H bursts waited for a partner for ever. With H0 at 0, V0 at 300
       and H1 at 512, the outcome of H0 hung on a later descriptor.
     - serious
     - Each burst is decided at its start plus 448 symbols, in start order,
       against the descriptors already received, with ties to the earlier
       start and then to H. A late descriptor is processed alone if its
       samples are intact, and otherwise dropped and counted. The lead, first
       64 symbols, is now 576 (SR-2).
     - testbench runs with an idle V plan, the look-ahead case and a late
       descriptor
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
     - testbench runs of each reset alone in mid-traffic, then the first pair
       after the next frame
   * - DR-9
     - The three-band floorplan did not fit a 2,350 um square. Pins on every
       macro face make the stack 4 x 416.5 um plus channels, the middle band
       ran at 88 to 96% local density, and the channels were the only routes
       to the outer rows.
     - serious
     - Utilization (55%) is taken over the placeable area, which excludes the
       macros, their halos and the channels. The trial outline is 2,600 um
       square, and the outline set at freeze stays within 7 mm2, which bounds
       N to 8 or below.
     - floorplan check in CI, global-route congestion record in runs/
   * - DR-10
     - The insertion window could not hold at ff. Tree cells are 2.1 to 2.8
       times slower at ss (clkbuf_16 0.342 ns against 0.162 ns, sdlclkp_4
       0.459 ns against 0.188 ns), so a 3.5 ns tree at ff is over 7 ns at ss.
     - serious
     - The window is read at ss, the corner at which the neighbours' 4 ns
       trees are quoted. The ff figure is reported, and the skew limit holds
       at both corners.
     - acceptance report script
   * - DR-11
     - The kit's usual inferred clock gate has no test pin. In shift mode a
       gate whose enable decodes to 0 stops its flops and the pattern is lost.
     - serious
     - Local gates are inferred as sdlclkp cells with the test enable on
       scan_en.
     - scan shift simulation through every chain
   * - DR-12
     - The SRAM read budget left out skew and OCV, so about 2.6 ns remain
       rather than 3.6 ns, and the dout pin's 27.6 fF limit bounds the wire
       to about 150 um. The unused clk1 pins of ls0 and ls1 carry no clock.
     - minor
     - dout registers are placed within 100 um of their pins. The unused clk1
       pins are tied low and left out of the insertion target, which the
       acceptance report states.
     - placed timing, floorplan check
   * - DR-13
     - Bits 7 and 8 of the read port's address lie on the macro's south face,
       not only on its east and north faces.
     - minor
     - Pin faces are taken from the LEF by query and never assumed.
     - floorplan scripts and the placed-design check
   * - SR-1
     - The stored 8x8 correction is right only when both unique words arrive
       in the same samples. Offset pairs and bursts alone got a wrong channel
       estimate.
     - serious
     - The LS table also holds a 4x4 correction for each unique word. An
       aligned pair (same start, same UW pair) uses the 8x8, every other pair
       the 4x4 of each word (specification, sections 7.4 and 10).
     - testbench offset pairs and bursts alone checked against the model
   * - SR-2
     - Pairing in start order locked onto the wrong partner. With H0 at 0,
       H1 at 512, V0 at 400 and V1 at 912, H0 took V0 (overlap 112) although
       H1 overlaps V0 by 400.
     - serious
     - A burst pairs only if no other known undecided burst of its own
       polarization overlaps the candidate more, and is otherwise processed
       alone. The descriptor lead is 576 symbols, so every rival is known at
       decision time (specification, section 9).
     - testbench run of those four bursts
   * - SR-3
     - Descriptor starts did not say which frame they counted from, so a
       descriptor sent near a frame mark was placed against the wrong mark.
     - serious
     - The FRAME_LEN register and a 2-bit frame field in the descriptor. The
       start is converted to one continuous sample index on receipt
       (specification, section 8).
     - testbench descriptors for the current, next and previous frame, one
       two frames away, and one taken at a frame mark
   * - SR-4
     - After a sample-clock reset, descriptors already taken and bursts in
       progress were left undefined.
     - serious
     - At a loss of the time base every queued descriptor and pair is flushed
       and counted. A burst already started on the symbol port ends with a
       last beat and the drop flag, and one not started is dropped.
     - testbench run of rst_smp_n in mid-burst with descriptors queued
   * - SR-5
     - A core reset alone during a table load could leave a half-loaded LS
       table active.
     - serious
     - After a core reset both tables are invalid (STATUS.table_valid = 0),
       and bursts are dropped and counted in CNT_NOTABLE until software loads
       and swaps a table. A swap takes effect at once when no pair is being
       solved.
     - testbench run of rst_core_n during a table load, with bursts before
       and after the swap
