#!/bin/sh
# -----------------------------------------------------------------------------
# crossing.sh : APB request crossing bench at the minimum reset lengths
# -----------------------------------------------------------------------------

# Exits 1 when a run reports a failure and 2 when a build fails or a run ends
# without its summary, so that a variant which must fail is told apart from
# one that could not run.

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/apb_crossing}
regs=${REGS:-$root/rtl/xpic_apb_regs.sv}
mkdir -p "$build"

# both builds side by side, one compile job each
for variant in rtl settle; do
  if [ $variant = rtl ]; then
    sync=$root/rtl/xpic_sync.sv
  else
    sync=$root/tests/unit/apb/xpic_sync_settle.sv
  fi
  rm -f "$build/$variant.build.rc"
  ( verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module xpic_apb_crossing_tb -Mdir "$build/$variant" -j 1 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$root/rtl/xpic_pkg.sv" \
    "$sync" \
    "$root/rtl/xpic_reset_sync.sv" \
    "$root/rtl/xpic_apb_bus.sv" \
    "$regs" \
    "$root/tests/unit/apb/xpic_field_delay.sv" \
    "$root/tests/unit/apb/xpic_apb_crossing_tb.sv" > "$build/$variant.build.log" 2>&1
  echo $? > "$build/$variant.build.rc" ) &
done
wait
for variant in rtl settle; do
  if [ "$(cat "$build/$variant.build.rc" 2>/dev/null)" != 0 ]; then
    tail -40 "$build/$variant.build.log"
    echo "crossing: $variant build failed"
    exit 2
  fi
done

status=0
for run in "rtl 1" "settle 1" "settle 2"; do
  set -- $run
  log=$build/$1.$2.log
  echo "== $1 seed $2"
  "$build/$1/Vxpic_apb_crossing_tb" +verilator+seed+$2 > "$log" 2>&1
  code=$?
  grep -E '^BENCH FAIL at' "$log" | head -5
  grep -E 'reset of|^crossing:|^BENCH (PASS|FAIL)' "$log"
  if ! grep -q -E '^crossing: [0-9]+ trials' "$log"; then
    echo "crossing: $1 seed $2 ended without a summary (exit $code)"
    exit 2
  fi
  if [ $code -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q -E 'BENCH FAIL|%Error' "$log"; then
    status=1
  fi
done
exit $status
