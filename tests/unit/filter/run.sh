#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh : build and run the filter unit test in Verilator
# -----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FILTER_BUILD:-$root/build/filter}
threads=${FILTER_THREADS:-2}
lanes=${FILTER_LANES:-}

cd "$root"
mkdir -p "$build"

# package, at another lane count on request
package=rtl/xpic_pkg.sv
if [ -n "$lanes" ]; then
  package="$build/xpic_pkg.sv"
  sed "s/^\(  localparam int LANES *= \)[0-9]*;/\1$lanes;/" rtl/xpic_pkg.sv > "$package"
  if ! grep -q "^  localparam int LANES *= $lanes;" "$package"; then
    echo "BENCH FAIL: lane count $lanes not set in the package"
    exit 1
  fi
fi

# build
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module filter_tb -Mdir "$build/obj" \
  -Itests/unit/filter/vectors \
  "$package" \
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

# runs, one a seed of the bench's random choices
# A run past the time-out counts as a failure. The simulator's own report
# lines, which begin with "- ", follow the verdict.
for seed in 1 2 3; do
  log="$build/run_seed$seed.log"
  status=0
  echo "run with seed $seed"
  timeout 20 "$build/obj/Vfilter_tb" +verilator+seed+$seed > "$log" 2>&1 || status=$?
  cat "$log"
  verdict=$(grep -v '^- ' "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "filter unit test failed with seed $seed (exit $status)"
    exit 1
  fi
done
