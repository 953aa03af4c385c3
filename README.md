# XPIC: cross-polar interference canceller

XPIC removes the cross-polar leakage between the horizontal and vertical
polarizations of one return beam of a satellite hub burst demodulator. It
captures both channelizer sample streams into a ring of SRAM banks, pairs each
burst with the burst of the other polarization that it overlaps, estimates the
2x2 channel from the two unique words, solves a 24x24 MMSE system by Cholesky
factorization, and filters both bursts with the resulting 2x2 filter of twelve
half-symbol taps per path. The block `xpic` is one flat sky130hd level with
twelve `sky130_sram_2kbyte_1rw1r_32x512_8` macros, a 106.25 MHz core clock and
N = 6 filter lanes.

**The block is signed off.** `make signoff` from a clean clone of commit
e5b41bc (run 71) ends SIGNOFF PASS with 30 checks passed (frozen, levels,
faults and record not applicable), and the project's own checks pass but the
acceptance report. Setup and hold are met in both modes at every corner
(+0.136 ns at ss, +0.052 ns in the shift mode at ff), no pin is over the
slew limit at any corner, the worst clock pin reads 128.3 ps at tt, and DRC,
LVS and the antenna rule pass. The clk_core tree is now built from an
insertion budget as matched levels (specification, section 16), which took
the skew at ss from 1.382 to 0.750 ns and the latest sink from 4.966 to
4.355 ns; the acceptance report still misses the 3.5 to 4.0 ns window
(8,771 of 17,661 sinks above it, none below), the 0.6 ns skew and the 55%
utilization, and these three rows stand in
[signoff/pending](signoff/pending) as the third attempt's figures.
Release 1.2 is made at commit e5b41bc: `signoff run --release` on run
71's clone ends SIGNOFF PASS (31 passed, the record check among them), and
its hand-off views come from run 71's database.

![Routed design](doc/xpic_routed.png)

The picture shows the routed design of run 71 (commit e5b41bc): the sample
banks of each polarization in the two western columns of the north (V) and
south (H) bands, the correction and Cholesky tables in the eastern column,
and the datapath in the middle band, with the signal routes on met1 to met4.
`make picture_routed` draws it from the final database.

## Release 1.2

| Item | State |
|------|-------|
| Commit | e5b41bc |
| Run | run 71, `make signoff` from a clean clone beside the locked limits (lock passed), 49.3 minutes with four threads a layout stage ([runs/r71_make_signoff.rst](runs/r71_make_signoff.rst)) |
| Sign-off | SIGNOFF PASS, 30 passed; figures in [runs/r71_signoff.csv](runs/r71_signoff.csv) |
| Bar: no sign-off group fails | met |
| Bar: acceptance window and skew met, or the third attempt's figures listed | listed: 3.605 to 4.355 ns at ss, skew 0.750 ns at ss and 0.338 ns at ff, by region in signoff/pending and [runs/r71_make_signoff.rst](runs/r71_make_signoff.rst) |
| Bar: the project's own checks pass as for release 1.1 | met: scan trace and shift in four and two states, four-state simulation, the router's antenna check and the views' checks pass, and each failing case fails |
| `signoff run --release` | SIGNOFF PASS, 31 passed (record 20 of 20 against runs/signoff.csv; frozen, levels and faults not applicable), 33.4 minutes on run 71's clone |
| Views | `make signoff` built them from run 71's database and checked them: GDS, LEF, Liberty at ss, tt and ff for both modes, netlists, SPEF and SDC ([doc/integration.rst](doc/integration.rst)) |

## Release 1.1, not made

| Item | State |
|------|-------|
| Candidate | commit f598787, run 69: `make signoff` from a clean clone, 68.2 minutes ([runs/r69_make_signoff.rst](runs/r69_make_signoff.rst)) |
| Sign-off | SIGNOFF OPEN: 28 passed, open slew (22 pins at ss on six clock nets, listed); figures in [runs/r69_signoff.csv](runs/r69_signoff.csv) |
| Bar: no group fails | met |
| Bar: open rows only the acceptance rows (and a true antenna `tool:` row) | not met: the slew row stays open; the antenna row is gone, since sign-off's antenna check passes |
| Bar: scan shift, four-state, router's antenna check and views' checks pass, each failing case fails | met |
| `signoff run --release` | not run, since a bar is not met |
| Views | built from run 69's database and checked by `make signoff`; not release views |

## Release 1.0

| Item | State |
|------|-------|
| Commit | 950e09c |
| Run | run 56, `make signoff` from a clean clone beside the locked limits (lock check passed), 64 minutes with four threads a layout stage |
| Sign-off | SIGNOFF FAIL, 26 passed: setup at ss -0.181 ns and one antenna net failed, slew and clock pin slew open |
| Closed since run 47 | IM-10 (RTL fix 791ffb6, two bench cases and four unit cases), clock pin slew at tt from 72 to 8 pins, slew at ss from 127 to 51 pins and none at tt, the acceptance report's failing case built from the final database |
| Open | setup at ss, one antenna net, slew, clock pin slew, the clk_core insertion window and skew, utilization; every item stands in [signoff/pending](signoff/pending) with its figure and cause |
| Project's own checks | scan shift simulation passes in four and two states, four-state simulation passes, the views' checks pass and each fails on its bad case; the acceptance report fails (a delay cell of the clock tree drives a net without loads) and so does its failing case |
| Views | `make views` from run 56's database: GDS, LEF, Liberty at ss, tt and ff for both modes, netlists, SPEF and SDC ([doc/integration.rst](doc/integration.rst)) |

## Targets and results

The table gives each target of the specification against the measured
figure, with the run and commit that made it. Run 71 is recorded in
[runs/r71_make_signoff.rst](runs/r71_make_signoff.rst), the clock-tree
trials of run 70 in [runs/r70_matched_tree.rst](runs/r70_matched_tree.rst),
run 69 in [runs/r69_make_signoff.rst](runs/r69_make_signoff.rst), earlier
runs in the other records of [runs/](runs/), and the open items in
[signoff/pending](signoff/pending).

| Target | Specification | Measured | Run (commit) |
|--------|---------------|----------|--------------|
| Cells, synthesized | about 88,000 | 93,155 (18,715 registers) at N = 6 | r71, e5b41bc |
| Lane count N | 4, 6, 8 or 12, nearest 88,000 cells | 6 (N = 8 gave 103,822) | r01, 9326a0b |
| Sustained rate | pair cycles x N at most 25,600 | 4,236.6 x 6 = 25,419.6 | r71, e5b41bc |
| Solve latency | at most 19,125/N = 3,187 cycles | 2,391 (odd-offset pair, cycle model) | b64d891 |
| Outline | near-square, at most 7 mm2 | 2,585.2 x 2,585.2 um, 6.683 mm2, frozen | r31, 1ce5514 |
| Utilization at start of placement | 55% | 54.4%, not met | r71, e5b41bc |
| clk_core insertion delay, ss | 3.5 to 4.0 ns at every flop and clocked SRAM pin | 3.605 to 4.355 ns at ss, mean 4.007 ns, 8,771 of 17,661 sinks over 4.0 ns, none under 3.5 ns, not met; 1.327 to 1.665 ns at ff | r71, e5b41bc |
| clk_core skew | at most 0.6 ns at ss and ff | 0.750 ns at ss, not met; 0.338 ns at ff | r71, e5b41bc |
| Enable slack at the regional gates | not negative, both modes, ss and ff | setup 4.819 ns, hold 1.257 ns, met | r71, e5b41bc |
| clk_core flops behind a clock gate | at least 85% | 98.7%, met | r71, e5b41bc |
| Scan chains | eight, lengths within one | eight chains of 2,339 and 2,340 cells; shift simulation passes in four and two states | r71, e5b41bc |
| Setup and hold, both modes, ss, tt, ff | not negative | met: setup +0.136 ns at ss, hold +0.052 ns (shift mode, ff) | r71, e5b41bc |
| Slew and capacitance | 0.5 ns; Liberty limits | met at every corner | r71, e5b41bc |
| Clock pin slew | 150 ps at tt | met, worst 128.3 ps | r71, e5b41bc |
| Antenna | no net over the rule | met in sign-off's check and in the router's | r71, e5b41bc |
| Equivalence of the routed netlist | proved | proved equal to the synthesized netlist with scan_en held at 0; sign-off's rtl check passes | r71, e5b41bc |
| DRC and LVS | no marker, no fault | passed | r71, e5b41bc |
| Static IR drop | 3% per rail | 0.323% (5.17 mV) at 204.7 mW | r71, e5b41bc |
| Coverage | 90% of lines and branches | 99.2% lines, 97.3% branches | r71, e5b41bc |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | r71, e5b41bc |

## Status

The RTL was frozen at commit 020ecd9. Five RTL changes were made since,
each for a failing test or report: commit 791ffb6 restarts a waiting
stream's time base on each frame mark until both streams are armed (design
review IM-10); commit 0874017 takes the APB request fields into clk_core
registers on the synchronized toggle before they are decoded, since run
56's worst setup path crossed from pclk through the decode; commit 76ce18f
makes the pairing limit of frame marks follow FRAME_LEN, so that a mark
missed on one stream delays the time base by one frame at every frame
length (design review IM-13); commits 6738264 and 059aab3 register the APB
word select between the decode and the read multiplexer (run 62: word_q to
response_data -0.778 ns at ss); and commit 7b56edf opens the port
handshakes by a register one clk_core edge after the core reset's release.
The outline is frozen at 2,585.2 um square.

The flow takes the design at full size from the RTL to a routed, filled and
checked layout and a GDS (`make gds`), and `make signoff` runs the whole
sign-off and the project's own checks on it. The clock stage builds the
clk_core tree itself (flow/cts.tcl): a trunk to the regional gates in the
middle of the core and, below each gate, matched levels that
flow/clock_plan.py plans from the insertion budget of the specification's
section 16 (three levels of 640 um of route that cross the channels between
the memories, levels of 320 and 160 um, a tap and one leaf driver per group
of sinks); each level's inverters and the taps are sized to their load and
delay cells at the first level bring the trees together. `CLOCK_TREE =
bisected` builds release 1.1's bisected tree instead. The placement stage plans the
trees of the synchronized resets and the scan control leaves
([runs/r58_control_trees.rst](runs/r58_control_trees.rst)).

The loss after release 1.0 (run 62) was traced in run 63
([runs/r63_clock_stage_repair.rst](runs/r63_clock_stage_repair.rst)): the
clock stage's limit repair found no site in the read-data strips between the
memories, which other logic filled to 81 to 93%, and threw 73,000 to 86,000
cells up to 1.5 mm across the memories, buffering 7,000 to 12,000 nets. The
strips became soft blockages (commit ff4d743), and the clock stage now
repairs 760 to 993 nets (run 56: 867). Synthesis now counts the planned
tree's 3.9 ns of latency, so that port paths count from the same edge as
registers (commit d2c3771), and each stage reads the port budgets again once
its wires are estimated (commit 10fc580). Run 65 found the causes of the
slew misses left on the routed design and added an ECO for them
([runs/r65_finish_trials.rst](runs/r65_finish_trials.rst)).

Run 68 traced run 67's 50 slew pins and its one clock pin to their causes
and fixed them where they arise
([runs/r68_slew_classes.rst](runs/r68_slew_classes.rst)). The shift mode's
hold between the functional domains is now repaired on the placed tree
(flow/shift_hold.tcl), so the finish stage no longer strings delay cells
through full rows and the APB request registers need no larger cell; a
register that grows does so over its own place, with its neighbours moved,
so its clock leaf keeps its wire; the largest drivers on long routes get a
buf_12 midway on the path round the memories; and the routed repair keeps
a margin for sign-off's extraction. Setup rose from +0.041 to +0.119 ns.
What stays over the limit is six clock nets: the planned tree puts their
loads on both sides of a memory row, and every change of the tree that was
tried (twins or repeaters, before or after the balance) cost the clock's
insertion or setup more than it gained.

Run 70 ([runs/r70_matched_tree.rst](runs/r70_matched_tree.rst)) replaced
the bisected tree with the matched one. The budget, taken stage by stage from
run 69's extraction, showed its late sinks on nets of 1.3 to 2.4 mm that
reached loads on both sides of a memory row, and its paths below the gates
differing by two inverters. A review of the new clock section by a reviewer
with no part in it found eight faults, one of them open
([doc/design_review.rst](doc/design_review.rst), section 3). The trials found
that each inverter loads its parent's wire like 130 um of wire, and size
each level against it; that sized leaves either broke the clock pin slew or
crowded the band, so leaves keep their size; and that the planned tree nodes
at the channels' mouths sent a scan-enable net round a 2,354 um detour,
which the finish stage now mends with a midway repeater on such nets. The
clock stage takes about 100 s where it took 300 s, and the routed ECO 212 s
where it took 579 s.

The following table compares the whole sign-off runs since release 1.0.
Runs 66, 67, 69 and 71 are `make signoff` from clean clones.

| Item | Run 56 (950e09c) | Run 62 (f6762d0) | Run 66 (449bbc1) | Run 67 (1a7bb7f) | Run 69 (f598787) | Run 71 (e5b41bc) |
|------|------------------|------------------|------------------|------------------|------------------|------------------|
| Sign-off | FAIL, 26 passed | FAIL, 26 passed | OPEN, 28 passed; open antenna, electrical | FAIL, 27 passed; failed clocks (1 pin); open antenna, electrical | OPEN, 28 passed; open electrical (lock passed beside the limits) | PASS, 30 passed (lock passed) |
| Setup at ss (worst) | -0.181 ns, 17 ends | -0.925 ns, 1,008 ends | +0.064 ns | +0.041 ns | +0.119 ns | +0.136 ns |
| Hold (worst) | +0.081 ns | -0.006 ns (shift, ff) | +0.105 ns | +0.109 ns | +0.086 ns | +0.052 ns |
| Slew over 0.5 ns | 51 at ss | 939 at ss, 157 at tt, 54 at ff | 169 at ss, 2 at tt | 50 at ss, 1 at tt | 22 at ss, on six clock nets | none |
| Clock pins over 150 ps at tt | 8 | 320 | none | 1 (151.66 ps) | none | none (128.3 ps) |
| Antenna (sign-off's check) | 1 net | none | 1 net (net181629) | 1 net (net181629, tool row) | none | none |
| clk_core insertion at ss | 3.559 to 4.326 ns (probe) | 3.727 to 4.819 ns | 3.605 to 4.810 ns | 3.604 to 4.815 ns | 3.584 to 4.966 ns | 3.605 to 4.355 ns |
| clk_core skew at ss | 0.767 ns (probe) | 1.092 ns | 1.205 ns | 1.210 ns | 1.382 ns | 0.750 ns |
| Utilization | 53.8% | 54.3% | 54.4% | 54.4% | 54.4% | 54.4% |
| Cells, synthesized | 89,402 | 91,585 | 93,155 | 93,155 | 93,155 | 93,155 |
| Scan shift, four-state, views' checks | pass | pass; the Liberty check failed | pass | pass | pass | pass |

Known weaknesses, besides the open items:

- Builds of two netlists that differ by the port handshake register alone
  (run 63, builds R and P) end the clock stage 0.18 ns apart and global
  routing 0.34 ns apart, more than the 0.1 ns that the issue asked for; their
  worst paths are not the same.
- The trials of runs 68 and 70 are single builds. In run 70 variants with
  the same placement and small changes to the clock stage ended sign-off's
  setup anywhere from -0.323 to +0.136 ns, a single path of the aligner
  with a 0.87 ns data slew deciding one of them; run 71 passes by
  0.136 ns, and a later change to the tree can move that by as much.
- The matched tree misses the insertion window because no step of the
  clock stage can make a branch earlier than its full-size cells allow
  (design review CR-2). The planner leaves 4 to 226 of a tree's leaf
  drivers beyond every node's reach and hangs them on the nearest tap, so
  the latest sinks sit under a tap of 19 leaf drivers against 12; the leaf
  kinds (a local gate 0.16 ns slower than a leaf buffer) are not sized; and
  the sizing reads slews low on the estimate (0.40 ns where sign-off read
  0.506 ns).
- Nodes of the matched tree near the channels' mouths crowd the routes
  into the rows: a scan-enable net took a 2,354 um detour in run 70. Nodes
  now stand 80 um clear of the mouths, and the finish stage puts a midway
  repeater on any planned scan or reset tree net over 0.45 ns (five in run
  71), but the number of clock nets a channel carries is not planned.
- Hold in run 71 is met by 0.052 ns (run 69: 0.086 ns), in the shift mode
  at ff.
- The slew ECO still moves cells: drivers within 0.3 ns of the flow's setup
  slack, and drivers fed by such cells, are left as they are, and the
  legalizer moves unmarked neighbours where rows are full (run 69: 662
  cells moved in the routing stage's ECO and 636 in the finish stage's pass
  over all nets), and it put new midway repeaters up to 160 um from their
  aimed places, six to ten cells over 12 rows in each pass.
- The midway repeater of a long route is placed on a path round the
  memories that the flow estimates, not on the routed wire; the router may
  take another channel.
- The shift-mode hold stage aims the APB request capture ends at 0.25 ns,
  from run 67's drift of up to 0.2 ns between placement and routing; a
  layout that drifts further leaves the finish stage more to do.
- Sign-off's antenna check and the router's read a driver's diffusion
  differently on nets that climb to a higher layer and drop back between
  the gate and the driver (run 65, one net, shown by edited copies of its
  route). Runs 69 and 71 pass both checks, so no row stands for it, but a
  later layout can meet the same difference again.
- The pairing of frame marks (design review IM-13) asks the channelizer for
  a sample of margin inside the pairing limit, because the H and V sample
  FIFOs synchronize their pointers apart (specification, section 8). The
  benches keep both FIFOs in step, so that margin is derived and not tested.
  The limit itself is tested at P and P + 1 samples with a clk_core slower
  than clk_smp (case mark_limit at a 16 ns clk_core period), outside the
  rated clocks.
- Mutant survivor 30 (wdata_q taken in every cycle) is argued not to show at
  any port; the argument rests on the pclk side holding the request fields
  from the toggle to the end of the access, which the crossing bench
  exercises but no proof covers ([runs/m01_mutants.rst](runs/m01_mutants.rst)).
- Sign-off's rtl check passes but is not a full proof: in run 69, 2,145 of
  56,992 compare points (u_aligner.dec1_age_q and others) rest on random
  runs of 20,000 cycles. The routed netlist is proved equal to the
  synthesized one.

## Use

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), the open tools
Verilator, Yosys, OpenROAD and KLayout, the sky130A PDK with its SRAM macros,
and the machine's sign-off command `signoff`, which is the project's sign-off:
only its verdict SIGNOFF PASS counts as signed off.

The test command, which continuous integration runs, is

    make ci

It runs the unit benches, the four-state simulation, the sign-off groups
`lock`, `design`, `bench`, `coverage` and `mutants`, the flow at full
size from synthesis through placement, the clock tree, routing, the ECO and
finish stages to the GDS, the floorplan and scan check (and its check on a bad
floorplan), `signoff run --early` on the placed DEF, the equivalence proof of
the routed netlist and the scan shift simulation (each with a case that must
fail), sign-off's slack, limit, clock pin slew and antenna checks on the
routed design, and goals, which fail on any miss that
[signoff/pending](signoff/pending) does not list,
and the router's antenna check on the final routes with its failing case.
It ends with a line `ci: N passed, M failed`.
On this machine, from a clean clone with an empty HOME, continuous
integration took 46 minutes at commit e95fd95 (20 steps passed), 30.4
minutes at commit 07842e9 (19 of 20 steps passed; the routed sign-off step
failed on stale rows of signoff/pending), 37.2 minutes at commit 49c7e06
with nothing else running, 31.3 minutes at commit f598787 with run 69's
`make signoff` beside it, and 29.1 minutes at commit 2135c0f with nothing
else running (22 steps passed, 0 failed, the lock check passed beside the
locked limits), and 19.7 minutes at commit e5b41bc with run 71's
`make signoff` beside it (22 passed, 0 failed, the lock check passed), and
18.6 minutes at commit fb9a6f4 with nothing else running (22 passed, 0
failed). The steps at commit 2135c0f, in seconds: synthesis 19,
placement 42, clock stage with the shift-mode hold stage 261, routing 174,
routed repair with the slew ECO and finish 620; beside the clock and
routing stages the placed design's checks (timing 5, global route 52,
floorplan check 68, early sign-off 94, picture 4) and the unit benches
(168); then side by side the GDS 140, the routed sign-off 630, equivalence
33 and its failing case 181, the scan shift 13 and its failing case 28,
and the antenna check 2 and its failing case 2 (each check and its failing
case share a folder and run one after the other); the sign-off groups with
mutants run beside the whole. Against commit 49c7e06 the routed repair and
finish took 322 s less, since the ECO and the finish stage's rounds place
fewer cells, and the failing cases no longer wait for the routed sign-off.

`make signoff` rebuilds from a clean checkout to the GDS, runs
`signoff run signoff/xpic.toml --record` whole, which writes the run's
figures to runs/signoff.csv, and then the acceptance report and its failing
case, the scan shift simulation and its failing case, the four-state
simulation, the router's antenna check and its failing case, and the
hand-off views with their checks and failing cases. It took 64 minutes for
run 56, of which the whole sign-off run took 44, 90 minutes for run 62 and
75.5 minutes for run 66 with other layout runs on the machine,
85.8 minutes for run 67, 68.2 minutes for run 69 and 49.3 minutes for run
71 with continuous integration beside it. It ends with status 1 while the acceptance report
fails.

| Target | What it does |
|--------|--------------|
| `make units` | unit benches of every unit, the APB crossing bench at the minimum reset lengths and its failing copy |
| `make bench` | `signoff run --only lock,design,bench` |
| `make coverage` | the same with coverage |
| `make mutants` | the same with coverage and mutants |
| `make fourstate` | four-state simulation after reset |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan, placement |
| `make timing` | placed timing in both modes |
| `make route_global` | global routing of the placement and its congestion report |
| `make cts` | clock tree of matched levels (flow/cts.tcl, flow/clock_plan.py; `CLOCK_TREE=bisected` for release 1.1's tree) and its clock report, then the shift mode's hold on the placed tree (flow/shift_hold.tcl) |
| `make route` | global and detailed routing with antenna repair; stops on any router violation |
| `make eco` | repair on the routed design with the slew ECO (flow/slew_eco.tcl: larger cells, registers grown over their own place, a buf_12 midway on long routes of the largest drivers and of the planned scan and reset trees), shift-mode hold, fill, route checks, final DEF, database and netlist in `build/final` |
| `make gds` | GDS of the final design, merged with KLayout |
| `make equivalence` | equivalence of the final netlist and the RTL |
| `make scan_shift` | scan shift simulation of the final netlist |
| `make acceptance` | acceptance report: insertion, skew, enable slack, gating share, utilization, clock slew |
| `make acceptance_fails` | the acceptance report on a copy of the final database with one leaf clock delayed, which must fail |
| `make views` | hand-off views of the final database: GDS, LEF, Liberty, netlists, SPEF and SDC ([doc/integration.rst](doc/integration.rst), section 8) |
| `make views_check` | checks of the views against the final database, and `make views_check_fails` their failing cases |
| `make clock_calibration` | fit of the clock wires' capacitance against a routed run's SPEF |
| `make survivor6_proof` | proof that mutant survivor 6 cannot be reached, and `make survivor6_proof_fails` its failing copy; outside CI ([runs/m01_mutants.rst](runs/m01_mutants.rst)) |
| `make signoff_routed` | sign-off's slack, limit, clock pin slew, antenna and goal checks on the final design |
| `make antenna_check` | the router's antenna check on the final routes with the gate areas that sign-off reads, and `make antenna_check_fails` its failing case (the memory inputs at a tenth of their gate area) |
| `make signoff` | the whole sign-off, which writes runs/signoff.csv, and the project's own checks |
| `make check_floorplan` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed DEF |
| `make picture_routed` | picture of the routed design |

Build results go to `build/`, which may be a link to a cache folder. Every
stage is redone when the content of its inputs changes.

## Repository

| Path | Content |
|------|---------|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the solve's cycle model |
| `tb/` | top-level testbench; `tests/cases/` its generated cases |
| `tests/scan/` | scan chain tracer, shift bench and broken-chain case |
| `tests/unit/` | unit benches |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, finish and GDS stages, acceptance report |
| `tools/` | tool command lines, synthesis script, tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and records of the runs that decided something |
