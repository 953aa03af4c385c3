#!/bin/sh
# -----------------------------------------------------------------------------
# fourstate.sh : four-state simulation of the top with poppy
# -----------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/fourstate}

# An argument names a changed copy of the top to run in place of rtl/xpic.sv.
top=${1:-$root/rtl/xpic.sv}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

# file list
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$top" "$root/rtl/xpic_pkg.sv"; do
  if [ ! -f "$file" ]; then
    echo "FOURSTATE FAIL: missing $file"
    exit 1
  fi
done
{
  echo "$root/rtl/xpic_pkg.sv"
  for file in "$root"/rtl/*.sv; do
    case $file in
      */xpic_pkg.sv|*/xpic.sv) ;;
      *) echo "$file" ;;
    esac
  done
  echo "$top"
  for file in "$root"/tb/models/*.sv; do
    echo "$file"
  done
  echo "$root/tests/fourstate/xpic_fourstate_tb.sv"
} > "$build/files.f"

# Kit cells are library files, taken as their functional models with no delay.
status=0
timeout 600 poppy sim --threads 1 --seed 1 -DFUNCTIONAL -DUNIT_DELAY= \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  -f "$build/files.f" --top xpic_fourstate_tb > "$build/run.log" 2>&1 || status=1

grep -v 'warning' "$build/run.log" | head -40
grep -q '^BENCH PASS$' "$build/run.log" || status=1
grep -q -E 'BENCH FAIL|^ERROR|: error:|^poppy: error' "$build/run.log" && status=1
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL: see $build/run.log"
else
  echo "FOURSTATE PASS"
fi
exit $status
