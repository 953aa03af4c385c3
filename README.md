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

**The block is not signed off, and release 1.1 was not made.** The last
`make signoff`, from a clean clone of commit f598787 (run 69), ends SIGNOFF
OPEN with 28 checks passed; the only open item is slew on six nets of the
clock tree. Setup and hold are met in both modes at every corner (+0.119 ns
at ss and +0.086 ns at ff), no clock pin is over 150 ps at tt, and
sign-off's antenna check passes. The slew fixes by cause of run 68 took
every signal net within the 0.5 ns limit; 22 pins at ss (none at tt or ff)
stay over it, all on planned clk_core nets whose loads lie on both sides of
a memory row, and on clk_smp's first level. The acceptance report still
fails the clk_core insertion window, skew and utilization. Every open item
stands in [signoff/pending](signoff/pending) with its figure, cause and
attempts. Release 1.0 (commit 950e09c, run 56) remains the last release;
its hand-off views come from run 56's database, which `make` rebuilds at
commit 950e09c.

![Routed design](doc/xpic_routed.png)

The picture shows the routed design of run 69 (commit f598787): the sample
banks of each polarization in the two western columns of the north (V) and
south (H) bands, the correction and Cholesky tables in the eastern column,
and the datapath in the middle band, with the signal routes on met1 to met4.
`make picture_routed` draws it from the final database.

## Release 1.0

| Item | State |
|------|-------|
| Commit | 950e09c |
| Run | run 56, `make signoff` from a clean clone beside the locked limits (lock check passed), 64 minutes with four threads a layout stage |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 28 passed, open slew (listed) | r69, f598787 |
| Closed since run 47 | IM-10 (RTL fix 791ffb6, two bench cases and four unit cases), clock pin slew at tt from 72 to 8 pins, slew at ss from 127 to 51 pins and none at tt, the acceptance report's failing case built from the final database |
| Open | setup at ss, one antenna net, slew, clock pin slew, the clk_core insertion window and skew, utilization; every item stands in [signoff/pending](signoff/pending) with its figure and cause |
| Project's own checks | scan shift simulation passes in four and two states, four-state simulation passes, the views' checks pass and each fails on its bad case; the acceptance report fails (a delay cell of the clock tree drives a net without loads) and so does its failing case |
| Views | `make views` from run 56's database: GDS, LEF, Liberty at ss, tt and ff for both modes, netlists, SPEF and SDC ([doc/integration.rst](doc/integration.rst)) |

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

## Targets and results

The table gives each target of the specification against the measured
figure, with the run and commit that made it. Run 69 is recorded in
[runs/r69_make_signoff.rst](runs/r69_make_signoff.rst), the slew trials of
run 68 in [runs/r68_slew_classes.rst](runs/r68_slew_classes.rst), runs 66
and 67 in [runs/r67_make_signoff.rst](runs/r67_make_signoff.rst), run 65 in
[runs/r65_finish_trials.rst](runs/r65_finish_trials.rst), earlier runs in
the other records of [runs/](runs/), and the open items in
[signoff/pending](signoff/pending).

| Target | Specification | Measured | Run (commit) |
|--------|---------------|----------|--------------|
| Cells, synthesized | about 88,000 | 93,155 (18,715 registers) at N = 6 | r69, f598787 |
| Lane count N | 4, 6, 8 or 12, nearest 88,000 cells | 6 (N = 8 gave 103,822) | r01, 9326a0b |
| Sustained rate | pair cycles x N at most 25,600 | 4,236.6 x 6 = 25,419.6 | r69, f598787 |
| Solve latency | at most 19,125/N = 3,187 cycles | 2,391 (odd-offset pair, cycle model) | b64d891 |
| Outline | near-square, at most 7 mm2 | 2,585.2 x 2,585.2 um, 6.683 mm2, frozen | r31, 1ce5514 |
| Utilization at start of placement | 55% | 54.4%, not met | r69, f598787 |
| clk_core insertion delay, ss | 3.5 to 4.0 ns at every flop and clocked SRAM pin | 3.584 to 4.966 ns at ss, mean 3.977 ns, 6,125 of 17,661 sinks over 4.0 ns, not met (best: run 67, 3.604 to 4.815 ns, 5,430 over) | r69, f598787 |
| clk_core skew | at most 0.6 ns at ss and ff | 1.382 ns at ss, 0.487 ns at ff, not met (best: run 67, 1.210 and 0.430 ns) | r69, f598787 |
| Enable slack at the regional gates | not negative, both modes, ss and ff | setup 4.898 ns, hold 1.236 ns, met | r69, f598787 |
| clk_core flops behind a clock gate | at least 85% | 98.7%, met | r69, f598787 |
| Scan chains | eight, lengths within one | eight chains of 2,339 and 2,340 cells; shift simulation passes in four and two states | r69, f598787 |
| Setup and hold, both modes, ss, tt, ff | not negative | met: setup +0.119 ns at ss, hold +0.086 ns at ff | r69, f598787 |
| Slew and capacitance | 0.5 ns; Liberty limits | 22 pins over at ss, all on six clock nets, none at tt or ff; capacitance met | r69, f598787 |
| Clock pin slew | 150 ps at tt | met, worst 123.9 ps | r69, f598787 |
| Antenna | no net over the rule | met in sign-off's check and in the router's | r69, f598787 |
| Equivalence of the routed netlist | proved | proved equal to the synthesized netlist with scan_en held at 0; against the RTL 2,145 of 56,992 compare points rest on random runs of 20,000 cycles | r69, f598787 |
| DRC and LVS | no marker, no fault | passed | r69, f598787 |
| Static IR drop | 3% per rail | 0.328% (5.25 mV) at 207.5 mW | r69, f598787 |
| Coverage | 90% of lines and branches | 99.2% lines, 97.3% branches | db8dcad |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 28 passed, open slew (listed) | r69, f598787 |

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
middle of the core, seven levels of inverters below each gate, one leaf
driver per group of sinks, and delay cells and feeds from nearer nets to
balance the leaves on placement estimates. The placement stage plans the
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

The following table compares the whole sign-off runs since release 1.0.
Runs 66, 67 and 69 are `make signoff` from clean clones.

| Item | Run 56 (950e09c) | Run 62 (f6762d0) | Run 66 (449bbc1) | Run 67 (1a7bb7f) | Run 69 (f598787) |
|------|------------------|------------------|------------------|------------------|------------------|
| Sign-off | FAIL, 26 passed | FAIL, 26 passed | OPEN, 28 passed; open antenna, electrical | FAIL, 27 passed; failed clocks (1 pin); open antenna, electrical | OPEN, 28 passed; open electrical (lock passed beside the limits) |
| Setup at ss (worst) | -0.181 ns, 17 ends | -0.925 ns, 1,008 ends | +0.064 ns | +0.041 ns | +0.119 ns |
| Hold (worst) | +0.081 ns | -0.006 ns (shift, ff) | +0.105 ns | +0.109 ns | +0.086 ns |
| Slew over 0.5 ns | 51 at ss | 939 at ss, 157 at tt, 54 at ff | 169 at ss, 2 at tt | 50 at ss, 1 at tt | 22 at ss, on six clock nets |
| Clock pins over 150 ps at tt | 8 | 320 | none | 1 (151.66 ps) | none |
| Antenna (sign-off's check) | 1 net | none | 1 net (net181629) | 1 net (net181629, tool row) | none |
| clk_core insertion at ss | 3.559 to 4.326 ns (probe) | 3.727 to 4.819 ns | 3.605 to 4.810 ns | 3.604 to 4.815 ns | 3.584 to 4.966 ns |
| clk_core skew at ss | 0.767 ns (probe) | 1.092 ns | 1.205 ns | 1.210 ns | 1.382 ns |
| Utilization | 53.8% | 54.3% | 54.4% | 54.4% | 54.4% |
| Cells, synthesized | 89,402 | 91,585 | 93,155 | 93,155 | 93,155 |
| Scan shift, four-state, views' checks | pass | pass; the Liberty check failed | pass | pass | pass |

Known weaknesses, besides the open items:

- Builds of two netlists that differ by the port handshake register alone
  (run 63, builds R and P) end the clock stage 0.18 ns apart and global
  routing 0.34 ns apart, more than the 0.1 ns that the issue asked for; their
  worst paths are not the same.
- The trials of run 68 are single builds, and near-identical builds have
  differed by 0.34 ns at global routing; the changes that were not taken
  (scan repeaters along paths round the memories, a wire limit at the clock
  stage, clock-net repeaters) lost by more than that or in figures that do
  not spread so, but each was tried once.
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
- Run 69's clk_core skew at ss is 1.382 ns against run 67's 1.210 ns with
  the same clock-stage database: the latest sinks, bank_v2's port 1 read
  registers, hang below one of the six clock nets over the slew limit, and
  the routed stage's changes moved them 0.15 ns later. The cause in the
  routed repair was not traced.
- Sign-off's antenna check and the router's read a driver's diffusion
  differently on nets that climb to a higher layer and drop back between
  the gate and the driver (run 65, one net, shown by edited copies of its
  route). Run 69's routes pass both checks, so no row stands for it, but a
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
locked limits). The steps at commit 2135c0f, in seconds: synthesis 19,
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
85.8 minutes for run 67 and 68.2 minutes for run 69 with continuous
integration beside it. It ends with status 1 while the acceptance report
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
| `make cts` | clock tree and its clock report, then the shift mode's hold on the placed tree (flow/shift_hold.tcl) |
| `make route` | global and detailed routing with antenna repair; stops on any router violation |
| `make eco` | repair on the routed design with the slew ECO (flow/slew_eco.tcl: larger cells, registers grown over their own place, a buf_12 midway on long routes of the largest drivers), shift-mode hold, fill, route checks, final DEF, database and netlist in `build/final` |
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
