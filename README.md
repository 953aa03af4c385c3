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

The picture shows the placed design of run 20, at its 2,530 um outline
before the floorplan of run 31: the sample banks of each polarization in
the two western columns of the south (H) and north (V) bands, the correction
and Cholesky tables in the eastern column, and the datapath in the middle
band, with the placement density as a heat map.

## Targets and results

The table gives each target of the specification against the measured
figure, with the commit of the run that made it. The layout has been taken
through placement, global routing and a first clock tree. Detailed routing,
GDS and sign-off have not been run yet.

| Target | Specification | Measured | Run (commit) |
|--------|---------------|----------|--------------|
| Cells, synthesized | about 88,000 | 91,083 (81,947 logic) at N = 6 | r20, e883f63 |
| Lane count N | 4, 6, 8 or 12, nearest 88,000 cells | 6 (N = 8 gave 103,822) | r01, 9326a0b |
| Sustained rate | pair cycles x N at most 25,600 | 4,236.5 x 6 = 25,419 | bench, b64d891 |
| Solve latency | at most 19,125/N = 3,187 cycles | 2,391 (odd-offset pair, cycle model) | b64d891 |
| Outline | near-square, at most 7 mm2 | 2,585.2 x 2,585.2 um, 6.68 mm2 | r31, 1ce5514 |
| Utilization at start of placement | 55% | 54.2% over the placeable area, from which the strips beside the outer memory rows are now taken out as routing channels (48.4% with them counted as in r20) | r31, 1ce5514 |
| clk_core setup, placed, ss | within 5% of the period now, 0 at sign-off | WNS +0.197 ns, TNS 0 | r31, 1ce5514 |
| clk_smp and pclk setup, placed, ss | 0 at sign-off | WNS +4.09 ns and +6.66 ns | r31, 1ce5514 |
| Hold, placed, ideal clocks | 0 at sign-off | func +0.348 ns, shift +0.081 ns | r31, 1ce5514 |
| Global-route overflow | none | 4,605 at the routing stage's layer capacities (139 at the flat 0.2 of the earlier runs) | r31, 1ce5514 |
| clk_core flops behind a clock gate | at least 85% | 99.0% | r20, e883f63 |
| Scan chains | eight, lengths within one | 2,326 to 2,327 cells, 2 lockup latches | r20, e883f63 |
| dout registers | within 100 um of their SRAM pins | at most 20.7 um | r31, 1ce5514 |
| clk_core insertion delay, ss | 3.5 to 4.0 ns at every flop and clocked SRAM pin | 3.522 to 3.980 ns on placed estimates and 3.854 to 4.747 ns on global routes, not met (ff 1.387 to 1.597 ns) | c5 on the r20 placement, 49f5ae3 |
| clk_core skew | at most 0.6 ns at ss and ff | 0.457 ns at ss and 0.210 ns at ff on placed estimates, 0.893 ns at ss on global routes, not met | c5 on the r20 placement, 49f5ae3 |
| Static IR drop | 3% per rail | not run | not run |
| Sign-off | SIGNOFF PASS | not run whole; groups lock, design, bench, mutants and goals pass, and the early run passes on the placed design | dcc5ad6, CI on cf1980a |

## Status

The RTL is complete at full size and passes its self-checking testbench
(eight runs, about 14 s together in Verilator) from a zero start, from random
starts and from all ones. Mutant testing passes its bars (29 of 30 over all
modules, 15 of 20 in control logic, commit dcc5ad6); the six survivors and the
reason each shows at no port are in [runs/m01_mutants.rst](runs/m01_mutants.rst).
The design is synthesized, floorplanned, scan-stitched, placed and globally
routed at full size, and the early sign-off run passes on the placed design.
A clock tree has been built and timed on the placement of run 20. The last
RTL change, commit 1f49c99, gave each regional clock gate its own copy of
the enable register, which removed two inverters that synthesis had put
between the capture enable and its gate. Its placement missed clk_core by
6.09 ns (run 32), so commit cf1980a takes it back; the inverters are open.

Open: global routing of run 31 (commit 1ce5514) still overflows by 4,605
tracks at the routing stage's layer capacities, about 1,200 of them where the
east column channel opens into the middle band, and the routing stage stops on
any overflow. The clock tree of run c5 (commit 49f5ae3) puts every flop and
clocked SRAM pin at 3.522 to 3.980 ns at ss with a skew of 0.457 ns on placed
wire estimates, but at 3.854 to 4.747 ns with a skew of 0.893 ns on global
routes, so the window is not met yet. It was built on the placement of run 20,
before the floorplan of run 31. In run 32d, on the netlist of commit
1f49c99 and with the stops lifted in copies of the scripts, the router
finished with no violation by the sign-off routing check, 6 antenna nets and
clk_core at -0.614 ns ([runs/r32_full_flow.rst](runs/r32_full_flow.rst)).
The committed flow has not routed, and GDS, IR drop and the whole sign-off
run have not been done. The design is not signed off. The records in
[runs/](runs/) give the causes and the fixes tried, and
[doc/spec.rst](doc/spec.rst) gives the specification.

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
| `make cts` | clock tree and its clock report |
| `make clock_report` | clk_core insertion, skew and enable slack per mode and corner |
| `make route` | routing, which stops with an overflow map while global routing overflows |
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
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing stages |
| `tools/` | tool command lines, synthesis script, tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and records of the runs that decided something |
