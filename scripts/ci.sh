#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh : continuous-integration steps with a pass and fail count
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -n 25 "$log_dir/$name.log"
  fi
}

# Steps that share no files run side by side: the sign-off groups on the
# sources and the simulations beside the flow, and the checks of the routed
# design beside each other.
background=()
background_pids=()

run_recorded() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$log_dir/$name.log" 2>&1
  echo "$? $((SECONDS - start))" > "$log_dir/$name.rc"
}

start_step() {
  local name=$1
  shift
  ( run_recorded "$name" "$@" ) &
  background+=("$name")
  background_pids+=($!)
}

# Steps that share a build folder run one after another in one background
# job, beside the other steps: start_chain NAME COMMAND [NAME COMMAND ...]
start_chain() {
  local names=()
  local index
  for ((index = 1; index <= $#; index += 2)); do
    names+=("${!index}")
  done
  ( while [ $# -gt 0 ]; do
      run_recorded "$1" bash -c "$2"
      shift 2
    done ) &
  local pid=$!
  for name in "${names[@]}"; do
    background+=("$name")
    background_pids+=("$pid")
  done
}

collect() {
  wait "${background_pids[@]}"
  for name in "${background[@]}"; do
    read -r status seconds < "$log_dir/$name.rc"
    if [ "$status" = 0 ]; then
      passed=$((passed + 1))
      echo "PASS  $name ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL  $name ($seconds s)"
      tail -n 25 "$log_dir/$name.log"
    fi
  done
  background=()
  background_pids=()
}

( make mutants > "$log_dir/signoff_function.log" 2>&1; echo $? > "$log_dir/signoff_function.rc" ) &
function_job=$!

start_step units      make units
start_step fourstate  make fourstate

# flow at full size to the routed design and its layout; the checks of the
# placed design read it alone, so they run beside the clock and routing stages
step synth            make synth
step place            make place
start_step timing                make timing
start_step route_global          make route_global
start_step check_floorplan       make check_floorplan
start_step check_floorplan_fails make check_floorplan_fails
start_step early                 make early
start_step picture               make picture
step cts              make cts
start_step tap_check_fails make tap_check_fails
start_step enable_check_fails make enable_check_fails
step route            make route
step eco              make eco
collect

# Checks of the routed design, judged with the unit benches and the
# four-state simulation. Sign-off's slack and routing checks: a miss fails
# unless signoff/pending lists it. The router's antenna check runs beside
# sign-off's, and its failing case must fail.
# Each check and its failing case share a folder, so they run one after the
# other, and all of them beside the routed sign-off, the longest step.
start_step  gds            make gds
start_step  signoff_routed make signoff_routed
start_chain equivalence "make equivalence" equivalence_fails "make equivalence_fails"
start_chain scan_shift "make scan_shift" scan_shift_fails "make scan_shift_fails"
start_chain antenna_check "make antenna_check" antenna_check_fails "make antenna_check_fails"
collect

# sign-off groups
wait "$function_job"
name=signoff_function
if [ "$(cat "$log_dir/$name.rc")" = 0 ] && grep -q "^SIGNOFF PARTIAL" "$log_dir/$name.log"; then
  passed=$((passed + 1))
  echo "PASS  $name"
else
  failed=$((failed + 1))
  failures+=("$name")
  echo "FAIL  $name"
fi
grep -E "^(PASS|FAIL|OPEN|N/A) " "$log_dir/$name.log" || tail -n 25 "$log_dir/$name.log"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
