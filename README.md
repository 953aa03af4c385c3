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

![Placed design](doc/xpic_placed.png)

The picture shows the placed design: the sample banks of each polarization in
the two western columns of the south (H) and north (V) bands, the correction
and Cholesky tables in the eastern column, and the datapath in the middle
band, with the placement density as a heat map.

## Targets and results

The table gives each target of the specification against the measured
figure, with the commit of the run that made it. The layout has been taken
through placement and global routing only; the clock tree, detailed routing
and sign-off have not been run yet.

| Target | Specification | Measured | Run (commit) |
|--------|---------------|----------|--------------|
| Cells, synthesized | about 88,000 | 91,083 (81,947 logic) at N = 6 | r20, e883f63 |
| Lane count N | 4, 6, 8 or 12, nearest 88,000 cells | 6 (N = 8 gave 103,822) | r01, 9326a0b |
| Sustained rate | pair cycles x N at most 25,600 | 4,236.5 x 6 = 25,419 | bench, b64d891 |
| Solve latency | at most 19,125/N = 3,187 cycles | 2,391 (odd-offset pair, cycle model) | b64d891 |
| Outline | near-square, at most 7 mm2 | 2,530 x 2,530 um, 6.40 mm2 | r20, e883f63 |
| Utilization at start of placement | 55% | 55.4% | r20, e883f63 |
| clk_core setup, placed, ss | within 5% of the period now, 0 at sign-off | WNS -0.079 ns, TNS -0.32 ns | r20, e883f63 |
| clk_smp and pclk setup, placed, ss | 0 at sign-off | WNS +3.98 ns and +6.57 ns | r20, e883f63 |
| Hold, placed, ideal clocks | 0 at sign-off | func +0.319 ns, shift +0.184 ns | r20, e883f63 |
| Global-route overflow | none | 17,400 | r20, e883f63 |
| clk_core flops behind a clock gate | at least 85% | 99.0% | r20, e883f63 |
| Scan chains | eight, lengths within one | 2,326 to 2,327 cells, 2 lockup latches | r20, e883f63 |
| dout registers | within 100 um of their SRAM pins | at most 20.8 um | r20, e883f63 |
| Insertion delay and skew | 3.5 to 4.0 ns, 0.6 ns | no clock tree built yet | not run |
| Static IR drop | 3% per rail | not run | not run |
| Sign-off | SIGNOFF PASS | groups lock, design, bench, mutants, goals pass; early run passes on the placed design | b64d891, 6437aa5 |

## Status

The RTL is complete at full size and passes its self-checking testbench
(six runs, under 20 s together in Verilator) from a zero start, from random
starts and from all ones. Mutant testing passes its bars with seven
survivors, listed in the sign-off report and open for better tests. The
design is synthesized, floorplanned, scan-stitched, placed and globally
routed at full size, and the early sign-off run passes on the placed design.

Open: the middle band overflows at global routing at 55% utilization
(17,400), the clock tree, detailed routing, GDS and the whole sign-off run
have not been done, and clk_core misses placed setup by 0.079 ns. The design
is not signed off. The records in [runs/](runs/) give the causes and the
fixes tried, and [doc/spec.rst](doc/spec.rst) gives the specification.

## Use

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation and equivalence), the open tools
Verilator, Yosys, OpenROAD and KLayout, the sky130A PDK with its SRAM macros,
and the machine's sign-off command `signoff`, which is the project's sign-off:
only its verdict SIGNOFF PASS counts as signed off.

The test command, which continuous integration runs, is

    make ci

It runs the unit benches, the four-state simulation, the sign-off groups
`lock`, `design`, `bench`, `mutants` and `goals`, the flow at full size as far
as it goes, the floorplan and scan check (and its check on a bad floorplan),
and `signoff run --early` on the placed DEF. It ends with a line
`ci: N passed, M failed`.

| Target | What it does |
|--------|--------------|
| `make units` | unit benches of every unit |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with mutants and goals |
| `make fourstate` | four-state simulation after reset |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan, placement |
| `make timing` | placed timing in both modes |
| `make route_global` | global routing and its congestion report |
| `make check_floorplan` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed DEF |

Build results go to `build/`, which may be a link to a cache folder. Every
stage is redone when the content of its inputs changes.

## Repository

| Path | Content |
|------|---------|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the solve's cycle model |
| `tb/` | top-level testbench; `tests/cases/` its generated cases |
| `tests/unit/` | unit benches |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan and placement stages |
| `tools/` | tool command lines, synthesis script, tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and records of the runs that decided something |
