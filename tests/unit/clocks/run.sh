#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh : build and run the clock unit testbench in Verilator
# -----------------------------------------------------------------------------

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/clocks}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

# kit cell models
# FUNCTIONAL selects the models without specify blocks and UNIT_DELAY empties
# their delay macro, so the gate cell simulates as zero-delay logic.
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module xpic_clocks_tb -Mdir "$build/obj" -j 1 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$root/rtl/xpic_pkg.sv" \
  "$root/rtl/xpic_reset_sync.sv" \
  "$root/rtl/xpic_sync.sv" \
  "$root/rtl/xpic_clock_gate.sv" \
  "$root/rtl/xpic_clocks.sv" \
  "$root/tests/unit/clocks/xpic_clocks_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

status=0
"$build/obj/Vxpic_clocks_tb" > "$build/run.log" 2>&1 || status=1
cat "$build/run.log"
grep -q '^BENCH PASS$' "$build/run.log" || status=1
grep -q -E 'BENCH FAIL|%Error' "$build/run.log" && status=1
exit $status
