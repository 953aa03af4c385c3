#!/bin/sh
# -----------------------------------------------------------------------------
# ages.sh : window read ages of the ring budget's plans
# -----------------------------------------------------------------------------

set -eu

if [ $# -lt 1 ]; then
  echo "usage: $0 LANES [generator options]"
  exit 2
fi
lanes=$1
shift

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${AGES_BUILD:-$root/build/ages}/lanes$lanes
threads=${AGES_THREADS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

cd "$root"
rm -rf "$build/rtl" "$build/run"
mkdir -p "$build/rtl" "$build/run/tests/cases"

# package at this lane count
sed -E "s/^(  localparam int LANES +)= [0-9]+;/\1= $lanes;/" rtl/xpic_pkg.sv > "$build/rtl/xpic_pkg.sv"
grep -Eq "^  localparam int LANES +=[ ]$lanes;" "$build/rtl/xpic_pkg.sv" || {
  echo "AGES FAIL: no LANES line in rtl/xpic_pkg.sv"
  exit 1
}

# case files
python3 tests/lanes/ages.py --package "$build/rtl/xpic_pkg.sv" --out "$build/run/tests/cases" "$@" \
  > "$build/generate.log" 2>&1 || {
  cat "$build/generate.log"
  echo "AGES FAIL: case generation"
  exit 1
}

# the design's files with the package replaced, and the probes
files=$(python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(name for name in design["files"] if name != "rtl/xpic_pkg.sv"))
print(" ".join(design["bench"]["files"]))')

verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module xpic_tb -Mdir "$build/obj" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  "$build/rtl/xpic_pkg.sv" \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  $files tests/lanes/ages_probe.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "AGES FAIL: build"
  exit 1
}

# one run a plan
# A run past the time-out is reported with what it printed.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
cd "$build/run"
for file in tests/cases/*.cmd.hex; do
  name=$(basename "$file" .cmd.hex)
  echo "== $name at N = $lanes"
  timeout 120 "$build/obj/Vxpic_tb" +case="$name" +period_ns="$period" > "$name.log" 2>&1 || echo "exit $?"
  grep -E "^(AGE|OVERTAKEN|TAKE|BEATS|BENCH (PASS|FAIL|[0-9]+ beats))" "$name.log"
done
