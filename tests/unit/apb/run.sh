#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh : build and run the APB unit testbench in Verilator
# -----------------------------------------------------------------------------

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/apb}
mkdir -p "$build"

# Each bench is built twice: with the synchronizer as written, and with a model
# whose first stage settles late at random, as a metastable flop can.
for variant in rtl settle; do
  if [ $variant = rtl ]; then
    sync=$root/rtl/xpic_sync.sv
  else
    sync=$root/tests/unit/apb/xpic_sync_settle.sv
  fi
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module xpic_apb_tb -Mdir "$build/$variant" -j 1 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$root/rtl/xpic_pkg.sv" \
    "$sync" \
    "$root/rtl/xpic_reset_sync.sv" \
    "$root/rtl/xpic_apb_bus.sv" \
    "$root/rtl/xpic_apb_regs.sv" \
    "$root/rtl/xpic_apb.sv" \
    "$root/tests/unit/apb/xpic_apb_tb.sv" > "$build/$variant.build.log" 2>&1 || {
    tail -40 "$build/$variant.build.log"
    exit 1
  }
done

status=0
for run in "rtl 1" "settle 1" "settle 2" "settle 3"; do
  set -- $run
  echo "== $1 seed $2"
  "$build/$1/Vxpic_apb_tb" +verilator+seed+$2 > "$build/$1.$2.log" 2>&1 || status=1
  grep -E 'BENCH|latency|reset in flight|first access' "$build/$1.$2.log"
  grep -q '^BENCH PASS$' "$build/$1.$2.log" || status=1
  grep -q -E 'BENCH FAIL|%Error' "$build/$1.$2.log" && status=1
done
exit $status
