#!/bin/sh
# -----------------------------------------------------------------------------
# scan_sim.sh : scan shift simulation of a netlist with poppy
# -----------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
arguments=$2
build=$3
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
memory=$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
bench=$root/tests/scan/xpic_scan_tb.sv

if [ $# -ne 3 ]; then
  echo "SCAN FAIL: usage: scan_sim.sh NETLIST ARGUMENTS BUILD"
  exit 1
fi
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$memory" "$bench" "$netlist" "$arguments"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: missing $file"
    exit 1
  fi
done
mkdir -p "$build"
netlist=$(realpath "$netlist")
build=$(realpath "$build")
rm -rf "$build/obj" "$build"/*.log

# Verdict of one run from its exit status and its own lines
verdict() {
  run=$1
  status=$2
  log=$build/$run.log
  grep -E '^SCAN|Fatal|[Ee]rror' "$log" | grep -v warning | head -40
  if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$log" || grep -q 'SCAN FAIL' "$log"; then
    echo "SCAN FAIL: $run run, exit $status, see $log"
    return 1
  fi
  echo "SCAN PASS: $run run"
}

result=0

# Four states, from an unknown start
status=0
timeout 600 poppy sim --threads 3 --build-threads 3 --seed 1 -DFUNCTIONAL -DUNIT_DELAY= \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" "$memory" "$netlist" "$bench" \
  --top xpic_scan_tb $(cat "$arguments") > "$build/fourstate.log" 2>&1 || status=$?
verdict fourstate $status || result=1

# Two states, from a random start
status=0
(cd "$build" && timeout 600 poppy verilate --binary --timing -j 3 --top-module xpic_scan_tb \
  -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --Mdir obj \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$memory" "$netlist" "$bench") \
  > "$build/twostate_build.log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -x "$build/obj/Vxpic_scan_tb" ]; then
  tail -n 20 "$build/twostate_build.log"
  echo "SCAN FAIL: twostate build, exit $status, see $build/twostate_build.log"
  exit 1
fi
timeout 600 "$build/obj/Vxpic_scan_tb" $(cat "$arguments") +verilator+seed+7 +verilator+rand+reset+2 \
  > "$build/twostate.log" 2>&1 || status=$?
verdict twostate $status || result=1

exit $result
