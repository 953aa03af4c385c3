#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_log.sh : fails a layout stage whose constraints matched nothing
# ------------------------------------------------------------------------------
set -euo pipefail

log=$1
[ -s "$log" ] || { echo "check_log: no log $log"; exit 1; }

# laypnr names an SDC object that it cannot find, or a command left without
# objects, in these messages.
if grep -E "\[WARNING STA-(0363|0364|0365|0366|0367|0471)\]|not found\.$" "$log"; then
  echo "check_log: $log holds constraints that match nothing"
  exit 1
fi
