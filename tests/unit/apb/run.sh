#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh : build and run the APB unit testbench in Verilator
# -----------------------------------------------------------------------------

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/apb}
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module xpic_apb_tb -Mdir "$build/obj" -j 1 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$root/rtl/xpic_pkg.sv" \
  "$root/rtl/xpic_sync.sv" \
  "$root/rtl/xpic_reset_sync.sv" \
  "$root/rtl/xpic_apb_bus.sv" \
  "$root/rtl/xpic_apb_regs.sv" \
  "$root/rtl/xpic_apb.sv" \
  "$root/tests/unit/apb/xpic_apb_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

"$build/obj/Vxpic_apb_tb" +verilator+seed+1 | tee "$build/run.log"
tail -1 "$build/run.log" | grep -q '^BENCH PASS$'
