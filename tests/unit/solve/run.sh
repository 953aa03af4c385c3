#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh : build and run the tap-solve unit test in Verilator
# -----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${SOLVE_LANE_COUNT:-}
build=${SOLVE_BUILD:-$root/build/solve}${lanes:+/lanes$lanes}
threads=${SOLVE_THREADS:-2}

cd "$root"
mkdir -p "$build"

# build
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module solve_tb -Mdir "$build/obj" ${lanes:+-GLANE_COUNT=$lanes} \
  -Itests/unit/solve/vectors \
  rtl/xpic_pkg.sv \
  rtl/xpic_sram.sv \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  rtl/xpic_rsqrt.sv \
  rtl/xpic_solve_saturate.sv \
  rtl/xpic_solve_lane.sv \
  rtl/xpic_solve_table.sv \
  rtl/xpic_solve_corr.sv \
  rtl/xpic_solve_seq.sv \
  rtl/xpic_solve.sv \
  tests/unit/solve/solve_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "BENCH FAIL: build"
  exit 1
}

# run
# A run past the time-out counts as a failure.
timeout 60 "$build/obj/Vsolve_tb" +verilator+quiet > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -qx "BENCH PASS" "$build/run.log"
