#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh : build and run the filter unit test in Verilator
# -----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FILTER_BUILD:-$root/build/filter}
threads=${FILTER_THREADS:-2}

cd "$root"
mkdir -p "$build"

# build
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module filter_tb -Mdir "$build/obj" \
  -Itests/unit/filter/vectors \
  rtl/xpic_pkg.sv \
  rtl/xpic_sram.sv \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  rtl/xpic_filter_lane.sv \
  rtl/xpic_filter_taps.sv \
  rtl/xpic_filter_window.sv \
  rtl/xpic_filter_reader.sv \
  rtl/xpic_filter_sequencer.sv \
  rtl/xpic_filter_accumulator.sv \
  rtl/xpic_filter.sv \
  rtl/xpic_output.sv \
  tests/unit/filter/filter_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "BENCH FAIL: build"
  exit 1
}

# run
# The run takes a few seconds; a run past the time-out counts as a failure.
# The simulator's own report lines, which begin with "- ", follow the verdict.
status=0
timeout 60 "$build/obj/Vfilter_tb" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
verdict=$(grep -v '^- ' "$build/run.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/run.log"; then
  echo "filter unit test failed (exit $status)"
  exit 1
fi
