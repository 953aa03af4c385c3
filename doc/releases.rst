.. -----------------------------------------------------------------------------
.. releases.rst : releases, sign-off runs and weaknesses of XPIC
.. -----------------------------------------------------------------------------

===============================================================================
XPIC releases and status
===============================================================================

1 State of the design
===============================================================================

The block ``xpic`` is not signed off at run 79. ``make signoff`` of commit
a28f571 (run 79, N = 4) ended SIGNOFF FAIL with 27 checks passed: 52 pins
are over the 0.5 ns slew limit at ss and 2 at tt, on 19 drivers in rows
full round them, listed in signoff/pending. Setup (+0.178 ns at ss), hold
(+0.092 ns at ff) and the clock pins (137.96 ps at tt) pass; the run's
pending file, that of commit a28f571, still held rows for setup, the ff
slew and the clock pins, under which nothing failed any more, so sign-off
also failed the slack and clocks items on those rows, which commit 3af76d7
removes. DRC, LVS, the antenna rule, static IR drop (4.26 mV at worst),
rtl, equiv, gatesim, routing and goals pass. Of the project's own checks,
the acceptance report failed on insertion (3.662 to 4.307 ns at ss), skew
(0.646 ns at ss, 0.280 ns at ff) and utilization (55.5%), and the scan, four-state and views' checks passed, each failing case failing.
Run 77 (commit 5494615) had missed setup by 0.632 ns over 156 ends, with 81
slew pins and 8 clock pins over their limits (runs/r79_trials.rst gives the
causes and the trials).

Release 1.3 (commit 967774e, run 73, N = 6) is the last signed-off release.
Its RTL carries faults that were repaired after it (section 2.2): a burst
could be queued behind a pair whose later burst starts after it and be cut,
the solve lost its precision at high SNR, a NOISE write during a solve
reached the pair's later systems, an overtaken burst that had not started
sent a drop beat, an overrun was counted in the cycle of a loss of the time
base, and a sample of each stream could be lost at CTRL.enable after a core
or clk_smp reset. Each of these has a bench case that fails on release 1.3's
RTL.

2 Releases
===============================================================================

2.1 Faster solve and filter, closure stage, correlator register (no release)
-------------------------------------------------------------------------------

The widened solve arithmetic had slowed the odd-offset solve to 2,589 cycles
at N = 8 and 2,653 at N = 12. The reciprocal square root now takes eight
cycles, normalizing the pivot and looking up its seed in the cycle in which
lane 0's accumulator holds it, and from three lanes on the back substitution
reads on both Cholesky ports (commits 97096a5 and b88f5d8): 2,397 cycles at
N = 6 and 2,269 at N = 8 and 12, the figure before the widening, bit for bit
the same taps. At N = 8 a paired beat took 6.5 cycles, since a window read
could not issue at the step boundary; it now may, and the cross windows hold
one read in flight at N = 6 and 8 (commit c341b67): 3,179.7 cycles a pair at
N = 8. ``make bench-lanes`` runs the top-level testbench at N = 6, 8 and 12
and fails on the RTL before these commits. Synthesis runs at high effort.
The flow gained the closure stage, which repairs on sign-off's own
parasitics (flow/closure.tcl), and the final stage. Run 77 is the layout
of these changes.

Run 77 missed setup by 0.632 ns, and 128 of its late ends were the UW
correlator's accumulators, whose paths began at the response count's select
of the unique-word symbol. The correlator now reads each response's symbol
into a register a cycle ahead (commit 1aa7de6), with the same cycles and
sums; the top-level bench, the solve unit bench, ``make bench-lanes`` and the
mutant draw (27 of 30 and 16 of 20, as before) pass on it, and the netlist
has 95,544 cells. The ECO stage's slew pass had lost 0.27 ns of setup by
letting the legalizer move a grown cell 150 um; a cell now grows over its
own place, only neighbours with 1 ns of setup slack on sign-off's
parasitics give way, new buffers go into free gaps of the rows, and a buffer
placed far from its aim is taken out again. The ECO stage reads its marks
on sign-off's parasitics. The closure stage traces both clock pins of every
clocked SRAM and grows clock leaf drivers of every tree to hold their clock
pins within 0.23 ns at ss. Run 79 is the layout (runs/r79_trials.rst).

2.2 Repairs after release 1.3 (no release)
-------------------------------------------------------------------------------

No release was made after release 1.3. The following table gives the
repairs made since and the state of their candidate, run 75.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Commits
     - from e7058e8 (release 1.3's tree) to 3560359
   * - RTL repairs
     - pairing by the earliest-starting overlapping burst (9dcc93c), solve
       arithmetic for 60 dB of SNR with NOISE 24 bits in units of 2^-6 LSB
       squared (1ccec40), NOISE held per pair (8f83f31), a burst overtaken
       before it starts dropped and counted (1adc6f0), no overrun in the
       cycle of a loss of the time base (352a92a), the sample FIFOs' write
       side opened on the flushed read pointer (63f6517), solve lanes with
       three real multipliers (47649ae)
   * - Lane count
     - N = 4 (commit 57efbaf): 95,848 synthesized cells against 121,030 at
       N = 6 with the widened solve (runs/r74_lane_count.rst)
   * - Checks
     - the enable check of the regional gates in the clock stage and the
       acceptance report's item direct, each with a failing case (commits
       9fb5650, 02f487a and 7c1cb90)
   * - Flow
     - outline held at 2,585.2 um in the flow settings (57efbaf), global
       placement density 0.60 (063ea61)
   * - Benches at N = 4
     - sign-off bench 17 of 17 (b9738d6, 86cb465), pair_cycles 6,351.6;
       coverage 99.4% of lines and 97.7% of branches, mutants 27 of 30 and
       16 of 20 (b9738d6); unit benches pass (57efbaf, 2c57757)
   * - Trials
     - run 74, lane count, placement density and finish stage
       (runs/r74_lane_count.rst)
   * - Candidate run
     - run 75, ``make signoff`` from a clean clone of commit 3560359 (the flow
       of commit 063ea61): SIGNOFF FAIL, slack and electrical
       failed, 28 checks passed; ACCEPTANCE FAIL on insertion, skew and
       utilization
   * - Release
     - not made, since run 75 is not signed off
   * - Views
     - built by ``make signoff`` from run 75's database after its sign-off
       run; the LEF, SDC and Liberty checks pass, the functional setup at ss
       reads -0.144 ns on them. Not release views

2.3 Release 1.3
-------------------------------------------------------------------------------

Release 1.3 is made from run 73. The following table gives its state against
the bars of this release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Commit
     - 967774e
   * - Run
     - run 73, ``make signoff`` from a clean clone beside the locked limits
       (lock passed), 51.0 minutes with four threads a layout stage
       (runs/r73_make_signoff.rst)
   * - Sign-off
     - SIGNOFF PASS, 30 passed; figures in runs/r73_signoff.csv
   * - Bar: the acceptance report's insertion or skew better than run 71's,
       none of its other items worse
     - met: skew 0.573 ns at ss and 0.263 ns at ff (run 71: 0.750 and
       0.338 ns), now within the limit; insertion 3.539 to 4.112 ns with
       1,702 sinks over the window and none under (run 71: 3.605 to 4.355
       ns, 8,771 over); enable slack setup 4.882 ns (4.819 ns) and hold
       1.216 ns (1.257 ns, both passing), gated share 98.7% and
       utilization 54.4% as before
   * - Bar: the project's own checks pass as for release 1.2
     - met: scan trace and shift in four and two states, four-state
       simulation, the router's antenna check, the tap check's failing case
       and the views' checks pass, and each failing case fails
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 passed (record 20 of 20 against runs/signoff.csv;
       frozen, levels and faults not applicable), 36.2 minutes on run 73's
       clone
   * - Views
     - ``make signoff`` built them from run 73's database and checked them:
       GDS, LEF, Liberty at ss, tt and ff for both modes, netlists, SPEF and
       SDC (integration notes, section 8)

2.4 Release 1.2
-------------------------------------------------------------------------------

Release 1.2 is made from run 71. The following table gives its state against
the bars of a release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Commit
     - e5b41bc
   * - Run
     - run 71, ``make signoff`` from a clean clone beside the locked limits
       (lock passed), 49.3 minutes with four threads a layout stage
       (runs/r71_make_signoff.rst)
   * - Sign-off
     - SIGNOFF PASS, 30 passed; figures in runs/r71_signoff.csv
   * - Bar: no sign-off group fails
     - met
   * - Bar: acceptance window and skew met, or the third attempt's figures
       listed
     - listed: 3.605 to 4.355 ns at ss, skew 0.750 ns at ss and 0.338 ns at
       ff, by region in signoff/pending and runs/r71_make_signoff.rst
   * - Bar: the project's own checks pass as for release 1.1
     - met: scan trace and shift in four and two states, four-state
       simulation, the router's antenna check and the views' checks pass,
       and each failing case fails
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 passed (record 20 of 20 against runs/signoff.csv;
       frozen, levels and faults not applicable), 33.4 minutes on run 71's
       clone
   * - Views
     - ``make signoff`` built them from run 71's database and checked them:
       GDS, LEF, Liberty at ss, tt and ff for both modes, netlists, SPEF and
       SDC (integration notes, section 8)

2.5 Release 1.1, not made
-------------------------------------------------------------------------------

Release 1.1 was not made, because the slew row of run 69 stayed open. The
following table gives the candidate's state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Candidate
     - commit f598787, run 69: ``make signoff`` from a clean clone, 68.2
       minutes (runs/r69_make_signoff.rst)
   * - Sign-off
     - SIGNOFF OPEN: 28 passed, open slew (22 pins at ss on six clock nets,
       listed); figures in runs/r69_signoff.csv
   * - Bar: no group fails
     - met
   * - Bar: open rows only the acceptance rows (and a true antenna ``tool:``
       row)
     - not met: the slew row stays open; the antenna row is gone, since
       sign-off's antenna check passes
   * - Bar: scan shift, four-state, router's antenna check and views' checks
       pass, each failing case fails
     - met
   * - ``signoff run --release``
     - not run, since a bar is not met
   * - Views
     - built from run 69's database and checked by ``make signoff``; not
       release views

2.6 Release 1.0
-------------------------------------------------------------------------------

Release 1.0 is made from run 56. The following table gives its state.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Commit
     - 950e09c
   * - Run
     - run 56, ``make signoff`` from a clean clone beside the locked limits
       (lock check passed), 64 minutes with four threads a layout stage
   * - Sign-off
     - SIGNOFF FAIL, 26 passed: setup at ss -0.181 ns and one antenna net
       failed, slew and clock pin slew open
   * - Closed since run 47
     - IM-10 (RTL fix 791ffb6, two bench cases and four unit cases), clock
       pin slew at tt from 72 to 8 pins, slew at ss from 127 to 51 pins and
       none at tt, the acceptance report's failing case built from the final
       database
   * - Open
     - setup at ss, one antenna net, slew, clock pin slew, the clk_core
       insertion window and skew, utilization; every item stood in
       signoff/pending with its figure and cause
   * - Project's own checks
     - scan shift simulation passes in four and two states, four-state
       simulation passes, the views' checks pass and each fails on its bad
       case; the acceptance report fails (a delay cell of the clock tree
       drives a net without loads) and so does its failing case
   * - Views
     - ``make views`` from run 56's database: GDS, LEF, Liberty at ss, tt and
       ff for both modes, netlists, SPEF and SDC (integration notes)

3 Sign-off runs since release 1.0
===============================================================================

The following table compares the whole sign-off runs since release 1.0.
Runs 66, 67, 69, 71, 73, 75, 77 and 79 are ``make signoff`` of their
commits, runs 75, 77 and 79 at N = 4 and the others at N = 6. Run 77 ran in
one clone made at commit 85a46e4, whose closure and final stages were run
again with the scripts of commit 5494615, at which every stage reads the
same files (runs/r77_make_signoff.rst). Run 79's clone began at the routed
database of a trial with the same stage inputs (runs/r79_make_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 9 9 9 9 9 9 9 9

   * - Item
     - Run 56 (950e09c)
     - Run 62 (f6762d0)
     - Run 66 (449bbc1)
     - Run 67 (1a7bb7f)
     - Run 69 (f598787)
     - Run 71 (e5b41bc)
     - Run 73 (967774e)
     - Run 75 (3560359)
     - Run 77 (5494615)
     - Run 79 (a28f571)
   * - Sign-off
     - FAIL, 26 passed
     - FAIL, 26 passed
     - OPEN, 28 passed; open antenna, electrical
     - FAIL, 27 passed; failed clocks (1 pin); open antenna, electrical
     - OPEN, 28 passed; open electrical (lock passed beside the limits)
     - PASS, 30 passed (lock passed)
     - PASS, 30 passed (lock passed)
     - FAIL, 28 passed; failed slack, electrical
     - FAIL, 27 passed
     - FAIL, 27 passed; failed electrical (slack and clocks on stale pending rows)
   * - Setup at ss (worst)
     - -0.181 ns, 17 ends
     - -0.925 ns, 1,008 ends
     - +0.064 ns
     - +0.041 ns
     - +0.119 ns
     - +0.136 ns
     - +0.228 ns
     - -0.012 ns, 1 end
     - -0.632 ns, 156 ends
     - +0.178 ns
   * - Hold (worst)
     - +0.081 ns
     - -0.006 ns (shift, ff)
     - +0.105 ns
     - +0.109 ns
     - +0.086 ns
     - +0.052 ns
     - +0.090 ns
     - +0.063 ns (shift, ff)
     - +0.081 ns
     - +0.092 ns (ff)
   * - Slew over 0.5 ns
     - 51 at ss
     - 939 at ss, 157 at tt, 54 at ff
     - 169 at ss, 2 at tt
     - 50 at ss, 1 at tt
     - 22 at ss, on six clock nets
     - none
     - none
     - 13 at ss, in both modes
     - 81 pins at ss, 10 at tt, 2 at ff
     - 52 pins at ss, 2 at tt
   * - Clock pins over 150 ps at tt
     - 8
     - 320
     - none
     - 1 (151.66 ps)
     - none
     - none (128.3 ps)
     - none (worst 142.3 ps)
     - none (worst 138.8 ps)
     - 8 (154.8 ps)
     - none (worst 137.96 ps)
   * - Antenna (sign-off's check)
     - 1 net
     - none
     - 1 net (net181629)
     - 1 net (net181629, tool row)
     - none
     - none
     - none
     - none
     - pass
     - pass
   * - clk_core insertion at ss
     - 3.559 to 4.326 ns (probe)
     - 3.727 to 4.819 ns
     - 3.605 to 4.810 ns
     - 3.604 to 4.815 ns
     - 3.584 to 4.966 ns
     - 3.605 to 4.355 ns
     - 3.539 to 4.112 ns
     - 3.464 to 4.175 ns
     - 3.693 to 4.332 ns
     - 3.662 to 4.307 ns
   * - clk_core skew at ss
     - 0.767 ns (probe)
     - 1.092 ns
     - 1.205 ns
     - 1.210 ns
     - 1.382 ns
     - 0.750 ns
     - 0.573 ns
     - 0.711 ns
     - 0.639 ns
     - 0.646 ns
   * - Utilization
     - 53.8%
     - 54.3%
     - 54.4%
     - 54.4%
     - 54.4%
     - 54.4%
     - 54.4%
     - 56.1%
     - 55.8%
     - 55.5%
   * - Cells, synthesized
     - 89,402
     - 91,585
     - 93,155
     - 93,155
     - 93,155
     - 93,155
     - 93,155
     - 95,848
     - 96,499
     - 95,544
   * - Lanes (N)
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 4
     - 4
     - 4
   * - Scan shift, four-state, views' checks
     - pass
     - pass; the Liberty check failed
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

The durations of these runs and of continuous integration are recorded in
runs/ci_times.rst.

4 Status
===============================================================================

4.1 RTL
-------------------------------------------------------------------------------

The RTL was frozen at commit 020ecd9 with N = 6. Release 1.3 holds it with
five changes, each for a failing test or report. Commit 791ffb6 restarts a
waiting stream's time base on each frame mark until both streams are armed
(design review IM-10). Commit 0874017 takes the APB request fields into
clk_core registers on the synchronized toggle before they are decoded, since
run 56's worst setup path crossed from pclk through the decode. Commit
76ce18f makes the pairing limit of frame marks follow FRAME_LEN (design
review IM-13). Commits 6738264 and 059aab3 register the APB word select
between the decode and the read multiplexer (run 62: word_q to
response_data -0.778 ns at ss). Commit 7b56edf opens the port handshakes by
a register one clk_core edge after the core reset's release.

The repairs after release 1.3 (section 2.2) change the aligner's pairing
rule, the solve's arithmetic, its NOISE register and its lanes, the filter's
cut of overtaken bursts, the overrun check at a loss of the time base and the
capture's sample FIFOs, each for a bench case written from the specification
or a finding of the design review, section 5. The widened solve grew the
solve's sequencer by 9,665 cells and its lanes by about 15,700 at N = 6, so
N is 4 since commit 57efbaf (design review CR-17). At N = 4 the block
synthesizes to 95,848 cells, the rated input is 8 Msym/s per polarization and
the sustained workload reads pair_cycles 6,351.6 (times N = 25,406 against
25,600, commit b9738d6). The outline stays frozen at 2,585.2 um square.

4.2 Flow
-------------------------------------------------------------------------------

The flow takes the design at full size from the RTL to a routed, filled and
checked layout and a GDS (``make gds``), and ``make signoff`` runs the whole
sign-off and the project's own checks on it. The clock stage builds the
clk_core tree itself (flow/cts.tcl). It builds a trunk to the regional gates
in the middle of the core and, below each gate, matched levels that
flow/clock_plan.py plans from the insertion budget of the specification's
section 16 (three levels of 640 um of route that cross the channels between
the memories, levels of 320 and 160 um, a tap and one leaf driver per group
of sinks). Each level's inverters and the taps are sized to their load, and
delay cells at the first level bring the trees together. ``CLOCK_TREE =
bisected`` builds release 1.1's bisected tree instead. The placement stage
plans the trees of the synchronized resets and the scan control leaves
(runs/r58_control_trees.rst). Since release 1.3 the clock stage fails when
a regional gate is not driven directly by its enable register, scan
stitching holds each enable net with a buffer of its own for the scan path,
the outline is held at 2,585.2 um in the flow settings, and global placement
aims at a density of 0.60 (commit 063ea61).

4.3 Runs after release 1.0
-------------------------------------------------------------------------------

The loss after release 1.0 (run 62) was traced in run 63
(runs/r63_clock_stage_repair.rst). The clock stage's limit repair found no
site in the read-data strips between the memories, which other logic filled
to 81 to 93%, and threw 73,000 to 86,000 cells up to 1.5 mm across the
memories, buffering 7,000 to 12,000 nets. The strips became soft blockages
(commit ff4d743), and the clock stage now repairs 760 to 993 nets (run 56:
867). Synthesis now counts the planned tree's 3.9 ns of latency, so that
port paths count from the same edge as registers (commit d2c3771), and each
stage reads the port budgets again once its wires are estimated (commit
10fc580). Run 65 found the causes of the slew misses left on the routed
design and added an ECO for them (runs/r65_finish_trials.rst).

Run 68 traced run 67's 50 slew pins and its one clock pin to their causes
and fixed them where they arise (runs/r68_slew_classes.rst). The shift
mode's hold between the functional domains is now repaired on the placed
tree (flow/shift_hold.tcl), so the finish stage no longer strings delay
cells through full rows and the APB request registers need no larger cell.
A register that grows does so over its own place, with its neighbours
moved, so its clock leaf keeps its wire. The largest drivers on long routes
get a buf_12 midway on the path round the memories, and the routed repair
keeps a margin for sign-off's extraction. Setup rose from +0.041 to
+0.119 ns. What stayed over the limit in run 69 was six clock nets. The
bisected tree put their loads on both sides of a memory row, and every
change of the tree that was tried (twins or repeaters, before or after the
balance) cost the clock's insertion or setup more than it gained.

Run 70 (runs/r70_matched_tree.rst) replaced the bisected tree with the
matched one. The budget, taken stage by stage from run 69's extraction,
showed its late sinks on nets of 1.3 to 2.4 mm that reached loads on both
sides of a memory row, and its paths below the gates differing by two
inverters. An independent review of the new clock section found eight
faults, one of them open (design review, section 3). The trials found that
each inverter loads its parent's wire like 130 um of wire, and size each
level against it. Sized leaves either broke the clock pin slew or crowded
the band, so leaves keep their size. The planned tree nodes at the
channels' mouths sent a scan-enable net round a 2,354 um detour, which the
finish stage now mends with a midway repeater on such nets. The clock stage
takes about 100 s where it took 300 s, and the routed ECO 212 s where it
took 579 s.

Run 74 (runs/r74_lane_count.rst) chose the lane count and the placement
density for the repaired RTL. At N = 6 its 121,030 cells did not place at
the frozen outline. At N = 4 global routing lacked 41,641 tracks on the west
strip at a density of 0.78 and 8,118 at 0.60, where the routes end with no
violation. Sign-off's subset on that layout (trial t7_60) missed setup by
0.012 ns at one end and found 13 pins over the slew limit, and three changes
to the finish stage did not clear them. Run 75 is ``make signoff`` of the
flow of commit 063ea61 at commit 3560359. It repeated those misses to the
figure and ended SIGNOFF FAIL on them, with its other 28 checks passed. Its
acceptance report failed on insertion, skew and utilization.

5 Known weaknesses
===============================================================================

The following weaknesses stand besides the open items of signoff/pending.

* The layout at N = 4 is not signed off. Run 79 meets setup (+0.178 ns at
  ss), hold (+0.092 ns at ff) and the clock pin limit (137.96 ps at tt),
  and leaves 52 pins over the 0.5 ns slew limit at ss and 2 at tt on 19
  drivers: two buffers on routes of 1.2 and 1.3 mm and 17 small cells
  (size-1 buffers, delay cells, small gates, two registers) on nets of 60 to
  250 um.
* The rows round those drivers are full: the closure stage found no free
  site for a larger cell and no free gap for a buffer within 80 um of any of
  them. Letting neighbours with 1 ns of slack give way fixed them before
  routing, but the 1,438 cells that moved were routed again and left as many
  drivers over the limit elsewhere (trial R1b, runs/r79_trials.rst). The
  1.15 mm2 of cells at the start of placement become 1.40 mm2 after the
  clock stage's repair and 1.45 mm2 after the routed repairs, and the rows
  round the late paths fill up: 99% in an 80 um square round run 77's
  correlator path.
* The ECO and finish stages let only cells with 1 ns of setup slack on
  sign-off's parasitics give way to a grown cell; 52,865 cells were held in
  run 79. The router's own extraction reads the routed design far from
  sign-off's (run 79's ECO stage: -0.520 ns where sign-off's extractor read
  +0.2035 ns), so the stages' repair rounds judge on figures that sign-off
  does not read.
* Run 79's acceptance report: insertion 3.662 to 4.307 ns at ss (mean 3.999 ns,
  7,552 of 18,179 sinks over 4.0 ns, none under 3.5 ns; 1.355 to 1.635 ns
  at ff), skew
  0.646 ns at ss (0.280 ns at ff) and utilization 55.5% miss their targets;
  the enable slack (4.697 / 1.299 ns), the direct enables and the gated
  share (98.7%) pass. The closure stage balances on arrivals with the
  constraints' late derate and read a spread of 0.624 ns; the report's
  earliest sinks without derates, two filter registers at 3.662 ns, were
  not the stage's own extreme, and its balance ended at the solve's window
  registers on both sides.
* Layout results move far between netlists that differ little: the netlist
  of commit 5457664 at the default synthesis effort began its ECO stage at
  -0.314 ns, that of commit 85a46e4 at high effort at -0.536 ns and run 75's
  at -0.117 ns, on the same reading. With the correlator register, the
  default effort routed at -0.645 ns with 1,143 pins over the slew limit and
  the high effort at +0.132 ns with 139 (runs/r79_trials.rst).
* The finish stage's trials of run 74 on one ECO database moved sign-off's
  setup from -0.012 ns to -0.085, -0.621, -1.343 and -0.018 ns and the slew
  misses from 13 pins to 70, 27, 11 and 13, with no change that was better in
  both. A small change to the finish stage can move the result far, so a
  single trial says little about the next layout.
* N = 4 halves the throughput of the planned N = 8. The rated input is
  8 Msym/s per polarization (16 Msample/s), and the sustained target is one
  512-symbol pair per 6,400 clk_core cycles against 3,200 at N = 8. The
  workload reads 6,351.6 cycles a pair (commit b9738d6).
* The solve arithmetic for 60 dB of SNR costs 9,665 cells in the solve's
  sequencer and about 15,700 in its lanes at N = 6 before the
  three-multiplier lanes (runs/r74_lane_count.rst). Its precision is
  specified only for input levels from -9 to -35 dBFS (specification,
  section 7.5). The precision study of commit d69805c lost 0.589 dB at -6 dBFS
  and 1.150 dB at -36 dBFS, and a channelizer that gives a level outside the
  range must be scaled to it.
* The behaviour that the repairs after release 1.3 state in the
  specification is verified only by the benches named with them: the
  aligner's cases pair_order and lead_hold, the solve's high-SNR items and
  the loss item, the filter's overtaken pair, the capture's reset runs and
  the top-level cases loss_behind_pair, high_snr_taps, noise_during_solve,
  overtaken_unstarted, overrun_at_mark and enable_after_core_reset, with
  review_plans' pair order and review_tables' high snr, noise held, offset
  1023 and stall cut sections. No proof covers them.
* Builds of two netlists that differ by the port handshake register alone
  (run 63, builds R and P) end the clock stage 0.18 ns apart and global
  routing 0.34 ns apart, more than the 0.1 ns aimed at. Their worst paths
  are not the same.
* The trials of runs 68, 70 and 72 are single builds. In run 72, trials on
  one placement that differ in one step ended sign-off's setup anywhere from
  +0.003 to +0.229 ns and left 0 to 59 slew pins over the limit; the routed
  ECO's end state (4 or 49 to 66 pins at the flow's limits) foretold the
  slew misses. Run 73 passes by 0.228 ns, and a later change to the tree
  can move that by as much.
* The matched tree misses the insertion window by its spread (0.573 ns
  against 0.5 ns): the long levels on the latest paths carry six or seven
  children, lightly loaded branches cannot be slowed by sizing (design
  review CR-13), and the clock stage's estimate errs by branch, 0.28 ns or
  more between the earliest and the latest sinks (CR-9), which the balance
  cannot see. No step balances the tree on the routed wires, and the routed
  ECO's clock round changes no cell of the held tree (CR-14). 147 leaf
  drivers stay beyond their level's reach (CR-11). The mean lies 0.11 ns
  above the window's middle, since no step makes the latest large branch
  earlier.
* Nodes of the matched tree near the channels' mouths crowd the routes into
  the rows, and a scan-enable net took a 2,354 um detour in run 70. Nodes
  now stand 80 um clear of the mouths, and the finish stage puts a midway
  repeater on any planned scan or reset tree net over 0.45 ns, but the
  number of clock nets a channel carries is not planned.
* The flow's extraction counts no coupling capacitance, so long nets read
  low against sign-off (a buf_16 on 1,164 um of wire at 0.443 ns against
  0.53 ns, run 72). The finish stage repeats nets over 1,000 um that read
  over 0.44 ns (12 in run 73); shorter or lower nets rest on the margin of
  its 0.45 ns limit. The same margin gave a tap of run 72 0.52 ns at
  sign-off, which the finish stage now grows.
* Hold in run 73 is met by 0.090 ns, in the shift mode at ff.
* The slew ECO still moves cells. Drivers within 0.3 ns of the flow's setup
  slack, and drivers fed by such cells, are left as they are, and the
  legalizer moves unmarked neighbours where rows are full (run 69: 662
  cells moved in the routing stage's ECO and 636 in the finish stage's pass
  over all nets). It put new midway repeaters up to 160 um from their aimed
  places, six to ten cells over 12 rows in each pass.
* The midway repeater of a long route is placed on a path round the
  memories that the flow estimates, not on the routed wire, and the router
  may take another channel.
* The shift-mode hold stage aims the APB request capture ends at 0.25 ns,
  from run 67's drift of up to 0.2 ns between placement and routing. A
  layout that drifts further leaves the finish stage more to do.
* Sign-off's antenna check and the router's read a driver's diffusion
  differently on nets that climb to a higher layer and drop back between
  the gate and the driver (run 65, one net, shown by edited copies of its
  route). Runs 69, 71 and 73 pass both checks, so no row stands for it, but a
  later layout can meet the same difference again.
* The pairing of frame marks (design review IM-13) asks the channelizer for
  a sample of margin inside the pairing limit, because the H and V sample
  FIFOs synchronize their pointers apart (specification, section 8). The
  benches keep both FIFOs in step, so that margin is derived and not
  tested. The limit itself is tested at P and P + 1 samples with a clk_core
  slower than clk_smp (case mark_limit at a 16 ns clk_core period), outside
  the rated clocks.
* Mutant survivor 30 (wdata_q taken in every cycle) is argued not to show at
  any port. The argument rests on the pclk side holding the request fields
  from the toggle to the end of the access, which the crossing bench
  exercises but no proof covers (runs/m01_mutants.rst).
* Sign-off's rtl check passes but is not a full proof. In run 73, 2,133 of
  56,992 compare points (u_aligner.dec1_age_q and others) rest on random
  runs of 20,000 cycles. The routed netlist is proved equal to the
  synthesized one.
