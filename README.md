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

![Routed design](doc/xpic_routed.png)

The picture shows the routed design of run 42 (commit 8b084b4); the layout
of run 47 (commit db051a2) has the same floorplan with a planned clock tree: the sample banks of each polarization in the two
western columns of the south (H) and north (V) bands, the correction and
Cholesky tables in the eastern column, and the datapath in the middle band,
with the signal routes on met1 to met4. `make picture_routed` draws it from
the final DEF.

## Targets and results

The table gives each target of the specification against the measured
figure, with the run and commit that made it. Runs 35 to 42 are recorded in
[runs/r35_first_routed.rst](runs/r35_first_routed.rst) and
[runs/r38_final_layout.rst](runs/r38_final_layout.rst), and the whole
sign-off run's open items in [signoff/pending](signoff/pending).

| Target | Specification | Measured | Run (commit) |
|--------|---------------|----------|--------------|
| Cells, synthesized | about 88,000 | 89,907 (18,648 flops) at N = 6 | r35, 020ecd9 |
| Cells, routed | | 127,789 besides 29,063 taps and 126,930 fill cells | r42, 8b084b4 |
| Lane count N | 4, 6, 8 or 12, nearest 88,000 cells | 6 (N = 8 gave 103,822) | r01, 9326a0b |
| Sustained rate | pair cycles x N at most 25,600 | 4,236.5 x 6 = 25,419 | bench, 020ecd9 |
| Solve latency | at most 19,125/N = 3,187 cycles | 2,391 (odd-offset pair, cycle model) | b64d891 |
| Outline | near-square, at most 7 mm2 | 2,585.2 x 2,585.2 um, 6.683 mm2, frozen | r31, 1ce5514 |
| Utilization at start of placement | 55% | 54.0%, not met (signoff/pending) | r47, db051a2 |
| clk_core insertion delay, ss | 3.5 to 4.0 ns at every flop and clocked SRAM pin | 3.693 to 4.291 ns, mean 3.935 ns; not met, 4,721 of 17,594 sinks over 4.0 ns | r47, db051a2 |
| clk_core skew | at most 0.6 ns at ss and ff | 0.598 ns at ss, 0.199 ns at ff | r47, db051a2 |
| Enable slack at the regional gates | not negative, both modes, ss and ff | setup 4.960 ns, hold 1.216 ns at worst | r47, db051a2 |
| clk_core flops behind a clock gate | at least 85% | 99.0% | r42, 8b084b4 |
| Scan chains | eight, lengths within one | 2,331 cells each, 2 lockup latches; shift simulation passes in four and two states | r42, 8b084b4 |
| Equivalence of the routed netlist | proved | equal to the RTL (40 s) | r42, 8b084b4 |
| Router violations | none | 0 after detailed routing and in the final route check | r42, 8b084b4 |
| Static IR drop | 3% per rail | 0.459% on VDD, 0.469% on VSS at ss, at 188.5 mW with 5 mW added for each SRAM | r42, 8b084b4 |
| Coverage | 90% of lines and branches | 99.3% lines, 97.4% branches | r42 whole run, 8b084b4 |
| Sign-off | SIGNOFF PASS | not signed off: `make signoff` from a clean clone (run 47) ended SIGNOFF FAIL with 26 checks passed (DRC, LVS, slack in both modes at ss, tt and ff, antenna, IR drop, routing, equivalence); failed rebuilt (fixed after) and record, open electrical and clocks ([runs/r47_make_signoff.rst](runs/r47_make_signoff.rst)) | r47, db051a2 |

## Status

The RTL is frozen at commit 020ecd9. From this commit on an RTL change needs a
reason from a report, a review or a failing test. The runs up to the RTL freeze
(commit 020ecd9) called for two RTL changes: commit 1f49c99 (taken back in cf1980a and restored
in 0951b9d) gives each regional clock gate its own copy of the enable
register, so that no cell stands between the register and the gate, and
commit 020ecd9 adds a register stage to the filter's bank reader, whose
address path ran 1.2 mm from the windows to the south memories and missed by
2.97 ns (run 34). The outline is frozen at 2,585.2 um square.

The design is taken at full size from the RTL to a routed, filled and
checked layout and a GDS by the committed flow (`make gds`), and the whole
sign-off run has been made on it in both modes at ss, tt and ff. That run passed 25 checks, among them the kit's DRC deck (236 rules, no
marker), LVS (no fault), the router's rules, equivalence and crossings,
setup in both modes (+0.032 ns at worst), functional hold, power and IR drop
(0.47% at worst). It failed on the structure check, for want of entries
that commit 69c6608 then added (structure passes with them on the same
layout), and on six antenna nets, shift-mode hold on the APB acknowledge
synchronizer (-0.307 ns, two to four ends), slew on the scan_en network (108
pins at ss), 25 clock pins over 150 ps at tt, and a missing record row.
These stand in [signoff/pending](signoff/pending), with the clock tree's
insertion window and skew from the acceptance report. The design is not
signed off.

The RTL passes its self-checking testbench (eight runs, about 14 s together
in Verilator) from a zero start, from random starts and from all ones, the
gate-level simulation of the synthesized netlist in all six cases from three
seeds and all ones, and the mutant check (28 of 30 over all modules, 15 of
20 in control logic, in the whole run; earlier survivors and why each shows
at no port are in [runs/m01_mutants.rst](runs/m01_mutants.rst)). Coverage is
99.3% of lines and 97.4% of branches. The routed netlist is proved
equal to the RTL with scan_en held at 0, and a scan shift simulation of the
routed netlist flushes a pattern through all eight chains with the clock
gates in place. The clock tree misses the specification's insertion window
and skew at ss: its stages read 0.03 to 0.1 ns slower each on sign-off's
extraction than on placement estimates, and the regions' trees span the
die with ten to fourteen stages below the port
([runs/r38_final_layout.rst](runs/r38_final_layout.rst)).

## Use

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), the open tools
Verilator, Yosys, OpenROAD and KLayout, the sky130A PDK with its SRAM macros,
and the machine's sign-off command `signoff`, which is the project's sign-off:
only its verdict SIGNOFF PASS counts as signed off.

The test command, which continuous integration runs, is

    make ci

It runs the unit benches, the four-state simulation, the sign-off groups
`lock`, `design`, `bench`, `coverage`, `mutants` and `goals`, the flow at full
size from synthesis through placement, the clock tree, routing, the ECO and
finish stages to the GDS, the floorplan and scan check (and its check on a bad
floorplan), `signoff run --early` on the placed DEF, the equivalence proof of
the routed netlist and the scan shift simulation (each with a case that must
fail), and sign-off's slack, limit and antenna checks on the routed design,
which fail on any miss that [signoff/pending](signoff/pending) does not list.
It ends with a line `ci: N passed, M failed`.

`make signoff` rebuilds from a clean checkout to the GDS, runs
`signoff run signoff/xpic.toml` whole, and then the acceptance report, the
scan shift simulation and the four-state simulation. The whole sign-off run
took 42 minutes on run 42 with continuous integration running beside it.

| Target | What it does |
|--------|--------------|
| `make units` | unit benches of every unit |
| `make bench` | `signoff run --only lock,design,bench` |
| `make coverage` | the same with coverage |
| `make mutants` | the same with coverage, mutants and goals |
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
| `make signoff_routed` | sign-off's slack, limit and antenna checks on the final design |
| `make signoff` | the whole sign-off and the project's own checks |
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
