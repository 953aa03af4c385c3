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

**The block is not signed off.** Release 1.0 (commit 950e09c, run 56) is
still the best sign-off of the block: SIGNOFF FAIL with 26 checks passed,
setup at ss 0.181 ns short at 17 ends. Run 62, `make signoff` from a clean
checkout of commit f6762d0, runs the sign-off on the later work (the APB crossing ending
on a register, planned reset trees, scan control leaves held to their limit,
synthesis that counts sign-off's derate) and ends SIGNOFF FAIL as well, with
setup at ss 0.925 ns short at 1,008 ends and 939 pins over the slew limit:
the netlists after the APB change route with 16% more wire than run 56's,
and the cause was not found ([runs/r61_flow_changes.rst](runs/r61_flow_changes.rst),
[signoff/pending](signoff/pending)). The hand-off views of release 1.0 come
from run 56's database, which `make` rebuilds at commit 950e09c.

![Routed design](doc/xpic_routed.png)

The picture shows the routed design of run 56 (commit 950e09c): the sample
banks of each polarization in the two western columns of the north (V) and
south (H) bands, the correction and Cholesky tables in the eastern column,
and the datapath in the middle band, with the signal routes on met1 to met4.
`make picture_routed` draws it from the final database.

## Release 1.0

| Item | State |
|------|-------|
| Commit | 950e09c; later commits change documents and records only |
| Run | run 56, `make signoff` from a clean clone beside the locked limits (lock check passed), 64 minutes with four threads a layout stage |
| Sign-off | SIGNOFF FAIL: 26 passed; failed slack and antenna; open clocks and electrical ([runs/r54_closure.rst](runs/r54_closure.rst)); figures in [runs/signoff.csv](runs/signoff.csv), written by that run's `--record` |
| Closed since run 47 | IM-10 (RTL fix 791ffb6, two bench cases and four unit cases), clock pin slew at tt from 72 to 8 pins, slew at ss from 127 to 51 pins and none at tt, the acceptance report's failing case built from the final database |
| Open | setup at ss, one antenna net, slew, clock pin slew, the clk_core insertion window and skew, utilization; every item stands in [signoff/pending](signoff/pending) with its figure and cause |
| Project's own checks | scan shift simulation passes in four and two states, four-state simulation passes, the views' checks pass and each fails on its bad case; the acceptance report fails (a delay cell of the clock tree drives a net without loads) and so does its failing case |
| Views | `make views` from run 56's database: GDS, LEF, Liberty at ss, tt and ff for both modes, netlists, SPEF and SDC ([doc/integration.rst](doc/integration.rst)) |

## Targets and results

The table gives each target of the specification against the measured
figure, with the run and commit that made it. Runs 48 to 56 are recorded
in [runs/r54_closure.rst](runs/r54_closure.rst), earlier runs in the other
records of [runs/](runs/), and the open items in
[signoff/pending](signoff/pending).

| Target | Specification | Measured | Run (commit) |
|--------|---------------|----------|--------------|
| Cells, synthesized | about 88,000 | 89,402 (18,648 flops) at N = 6 | r56, 950e09c |
| Cells, routed | | 129,231 besides taps and fill | r56, 950e09c |
| Lane count N | 4, 6, 8 or 12, nearest 88,000 cells | 6 (N = 8 gave 103,822) | r01, 9326a0b |
| Sustained rate | pair cycles x N at most 25,600 | 4,236.5 x 6 = 25,419 | r56, 950e09c |
| Solve latency | at most 19,125/N = 3,187 cycles | 2,391 (odd-offset pair, cycle model) | b64d891 |
| Outline | near-square, at most 7 mm2 | 2,585.2 x 2,585.2 um, 6.683 mm2, frozen | r31, 1ce5514 |
| Utilization at start of placement | 55% | 53.8%, not met | r56, 950e09c |
| clk_core insertion delay, ss | 3.5 to 4.0 ns at every flop and clocked SRAM pin | not measured by the acceptance report; a probe of sign-off's SPEF reads 3.559 to 4.326 ns, mean 3.911 ns, 3,462 of 17,595 sinks over 4.0 ns (run 47: 4,721) | r56, 950e09c |
| clk_core skew | at most 0.6 ns at ss and ff | not measured by the acceptance report; 0.767 ns at ss by the probe, 0.765 ns by sign-off's clock_skew figure | r56, 950e09c |
| Enable slack at the regional gates | not negative, both modes, ss and ff | setup 4.549 ns, hold 1.233 ns at worst (printed, judged failed with the report) | r56, 950e09c |
| clk_core flops behind a clock gate | at least 85% | 99.0% (printed, judged failed with the report) | r56, 950e09c |
| Scan chains | eight, lengths within one | 2,331 cells each, 2 lockup latches; shift simulation passes in four and two states | r56, 950e09c |
| Setup and hold, both modes, ss, tt, ff | not negative | setup -0.181 ns at ss (17 ends); hold +0.081 ns at worst | r56, 950e09c |
| Slew and capacitance | 0.5 ns; Liberty limits | 51 pins over at ss, none at tt or ff | r56, 950e09c |
| Clock pin slew | 150 ps at tt | 8 of 18,650 pins over, 173.7 ps | r56, 950e09c |
| Antenna | no net over the rule | 1 net (ratio 552.93 against 400) | r56, 950e09c |
| Equivalence of the routed netlist | proved | proved equal to the synthesized netlist with scan_en held at 0; against the RTL 16,534 of 18,651 registers' next states proved, the other 2,117 compare points on 64 random runs of 20,000 cycles | r56, 950e09c |
| DRC and LVS | no marker, no fault | passed | r56, 950e09c |
| Static IR drop | 3% per rail | 0.344% (5.5 mV) at 206.1 mW | r56, 950e09c |
| Coverage | 90% of lines and branches | 99.3% lines, 97.4% branches | r56, 950e09c |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL, 26 passed | r56, 950e09c |

## Status

The RTL was frozen at commit 020ecd9. Three RTL changes were made since, each
for a failing test or report: commit 791ffb6 restarts a waiting stream's time
base on each frame mark until both streams are armed (design review IM-10),
commit 0874017 takes the APB request fields into clk_core registers on the
synchronized toggle before they are decoded, since run 56's worst setup path
crossed from pclk through the decode under the 9.4 ns crossing bound, and
commit 76ce18f makes the pairing limit of frame marks follow FRAME_LEN, so
that a mark missed on one stream delays the time base by one frame at every
frame length (design review IM-13). The outline is frozen at 2,585.2 um
square.

The flow takes the design at full size from the RTL to a routed, filled and
checked layout and a GDS (`make gds`), and `make signoff` runs the whole
sign-off and the project's own checks on it. The clock stage builds the
clk_core tree itself (flow/cts.tcl): a trunk to the regional gates in the
middle of the core, seven levels of inverters below each gate, one leaf
driver per group of sinks, and delay cells and feeds from nearer nets to
balance the leaves on placement estimates. Since release 1.0 the placement
stage also plans the trees of the synchronized resets, the scan control
leaves keep their limit of 20 loads to the final database
([runs/r58_control_trees.rst](runs/r58_control_trees.rst)), synthesis gates
clk_core registers only and counts sign-off's 5% derate and the skew between
registers, and the placement stage no longer repairs setup
([runs/r61_flow_changes.rst](runs/r61_flow_changes.rst)). Three attempts were
recorded and taken back: a clk_core tree on a matched H-tree pattern in the
middle band ([run 57](runs/r57_matched_tree.rst)), an outline narrowed to
55% utilization ([run 59](runs/r59_utilization.rst)) and a stage that sizes
the leaf drivers on the routed database ([run 60](runs/r60_leaf_balance.rst)).

The following table compares run 62 (commit f6762d0) with release 1.0.

| Item | Run 56 (950e09c) | Run 62 (f6762d0) |
|------|------------------|------------------|
| Sign-off | FAIL, 26 passed | FAIL, 26 passed; failed slack and antenna (the antenna row of signoff/pending no longer failed), open clocks and electrical |
| Setup at ss | -0.181 ns, 17 ends | -0.925 ns, 1,008 ends; APB crossing +3.9 ns |
| Output setup, shift hold | met | -0.062 ns at sym_v_valid; -0.006 ns at one synchronizer at ff |
| Slew over 0.5 ns | 51 pins at ss, none at tt, ff | 939 at ss, 157 at tt, 54 at ff |
| Clock pins over 150 ps at tt | 8 | 320 (pclk leaves by the APB bus) |
| Antenna | 1 net | none |
| clk_core insertion at ss | not measured (3.559 to 4.326 ns by a probe) | 3.727 to 4.819 ns, mean 4.101 ns |
| clk_core skew | not measured (0.767 ns at ss by a probe) | 1.092 ns at ss, 0.362 ns at ff |
| Enable slack, gated share | not judged | pass (setup 4.747 ns, hold 1.258 ns; 98.8%) |
| Utilization | 53.8% | 54.3% |
| Scan shift, four-state simulation | pass | pass |

Known weaknesses, besides the open items:

- The netlists made after the APB change (from commit 0874017 on) lead the
  clock stage's design repair to buffer about 10,000 nets (2.3% more area)
  against about 900 on run 56's netlist, global routing to 16% more wire
  and the routed repair to end with about 1,100 pins over the slew limit on
  the flow's extraction. The cause was not found. Builds of nearly equal
  netlists differ by up to 2 ns of setup after the clock stage (run 61).
- Run 56's antenna fault is read with the driver's diffusion by the router's
  check and without it by sign-off's, on a net that climbs to met4 and back;
  the rule that tells that net from the many similar ones that pass was not
  found, and no repair was added (runs/r61_flow_changes.rst, section 4).
- The pairing of frame marks, fixed for short frames in commit 76ce18f
  (design review IM-13), asks the channelizer for a sample of margin inside
  the pairing limit, because the H and V sample FIFOs synchronize their
  pointers apart (specification, section 8). The benches keep both FIFOs in
  step, so that margin is derived and not tested. The limit itself is tested
  at P and P + 1 samples, with a clk_core slower than clk_smp so that a
  sample of each stream is read in one cycle. The layout has not been run on
  this change. Coverage and mutants were, at commit db8dcad
  ([runs/m01_mutants.rst](runs/m01_mutants.rst)).
- Sign-off's rtl check passes but is not a full proof: in run 62, 2,149 of
  56,920 compare points (u_aligner.dec1_age_q and others) rest on 64 random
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
fail), and sign-off's slack, limit and antenna checks on the routed design,
and goals, which fail on any miss that [signoff/pending](signoff/pending) does not list.
It ends with a line `ci: N passed, M failed`.
Continuous integration took 1,643 s on this machine at commit 3dfc4ed, and
46 minutes at commit e95fd95 from a clean clone with an empty HOME (20
steps passed), of which detailed routing took 1,220 s.

`make signoff` rebuilds from a clean checkout to the GDS, runs
`signoff run signoff/xpic.toml --record` whole, which writes the run's
figures to runs/signoff.csv, and then the acceptance report and its failing
case, the scan shift simulation and its failing case, the four-state
simulation, and the hand-off views with their checks and failing cases. It
took 64 minutes for run 56, of which the whole sign-off run took 44, and
90 minutes for run 62 with other layout runs on the machine.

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
| `make cts` | clock tree and its clock report |
| `make route` | global and detailed routing with antenna repair; stops on any router violation |
| `make eco` | repair on the routed design, shift-mode hold, fill, route checks, final DEF, database and netlist in `build/final` |
| `make gds` | GDS of the final design, merged with KLayout |
| `make equivalence` | equivalence of the final netlist and the RTL |
| `make scan_shift` | scan shift simulation of the final netlist |
| `make acceptance` | acceptance report: insertion, skew, enable slack, gating share, utilization, clock slew |
| `make acceptance_fails` | the acceptance report on a copy of the final database with one leaf clock delayed, which must fail |
| `make views` | hand-off views of the final database: GDS, LEF, Liberty, netlists, SPEF and SDC ([doc/integration.rst](doc/integration.rst), section 8) |
| `make views_check` | checks of the views against the final database, and `make views_check_fails` their failing cases |
| `make clock_calibration` | fit of the clock wires' capacitance against a routed run's SPEF |
| `make survivor6_proof` | proof that mutant survivor 6 cannot be reached, and `make survivor6_proof_fails` its failing copy; outside CI ([runs/m01_mutants.rst](runs/m01_mutants.rst)) |
| `make signoff_routed` | sign-off's slack, limit, antenna and goal checks on the final design |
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
