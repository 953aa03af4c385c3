#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh : top-level testbench at another lane count
# -----------------------------------------------------------------------------

set -eu

if [ $# -ne 2 ]; then
  echo "usage: $0 LANES CASE[,CASE...]"
  exit 2
fi
lanes=$1
cases=$2

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_LANES_BUILD:-$root/build/bench_lanes}/lanes$lanes
threads=${BENCH_LANES_THREADS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

cd "$root"
rm -rf "$build/rtl" "$build/run"
mkdir -p "$build/rtl" "$build/run/tests/cases"

# package at this lane count
sed -E "s/^(  localparam int LANES +)= [0-9]+;/\1= $lanes;/" rtl/xpic_pkg.sv > "$build/rtl/xpic_pkg.sv"
grep -Eq "^  localparam int LANES +=[ ]$lanes;" "$build/rtl/xpic_pkg.sv" || {
  echo "BENCH FAIL: no LANES line in rtl/xpic_pkg.sv"
  exit 1
}

# case files for this lane count, which the bench reads from its run folder
names=$(echo "$cases" | tr ',' ' ')
python3 tests/cases/generate.py --package "$build/rtl/xpic_pkg.sv" --out "$build/run/tests/cases" $names \
  > "$build/generate.log" 2>&1 || {
  cat "$build/generate.log"
  echo "BENCH FAIL: case generation"
  exit 1
}

# the design's files with the package replaced
files=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(name for name in design["files"] if name != "rtl/xpic_pkg.sv"))
print(" ".join(design["bench"]["files"]))')

# build
# FUNCTIONAL and an empty UNIT_DELAY give the clock-gate cell's model
# without delays.
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module xpic_tb -Mdir "$build/obj" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  "$build/rtl/xpic_pkg.sv" \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  $files > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "BENCH FAIL: build"
  exit 1
}

# run
# A run past the time-out counts as a failure.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
cd "$build/run"
timeout 300 "$build/obj/Vxpic_tb" +case="$cases" +period_ns="$period" > run.log 2>&1 || true
grep -E "^(FIGURE|BENCH)" run.log
grep -qx "BENCH PASS" run.log && ! grep -Eq "BENCH FAIL|%Error|Assertion failed" run.log
