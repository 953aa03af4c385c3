#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh : build and run the solve lane unit bench
# -----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANE_BUILD:-$root/build/unit/lane}
threads=${LANE_THREADS:-2}
seed=${LANE_SEED:-1}

cd "$root"
mkdir -p "$build"

# build
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_tb -Mdir "$build/obj" \
  rtl/xpic_solve_saturate.sv \
  rtl/xpic_solve_lane.sv \
  tests/unit/lane/lane_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "BENCH FAIL: build"
  exit 1
}

# run
# A run past the time-out counts as a failure.
timeout 120 "$build/obj/Vlane_tb" +verilator+quiet +verilator+seed+"$seed" "$@" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -qx "BENCH PASS" "$build/run.log"
