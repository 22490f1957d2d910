#!/bin/bash
# Reads each hand-off view of a revision back in openroad: HANDOFF=folder VIEWS=SRAM views,
# and optionally the parts to run
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
logs=$HANDOFF/logs
mkdir -p "$logs"
passed=0
failed=0

for part in ${@:-library netlist power_netlist parasitics func shift}; do
  start=$(date +%s)
  # The session runs in the logs folder, where the library part writes its top.
  (cd "$logs" && env CHECK=$part openroad -exit -no_init -no_splash -threads "${NUM_CORES:-1}" \
    "$here/check_views.tcl") > "$logs/check_$part.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$logs/check_$part.log"
  count=$(grep -c '^PASS ' "$logs/check_$part.log")
  misses=$(grep -c '^FAIL ' "$logs/check_$part.log")
  # A session that stopped before its last item, or failed without saying so, fails.
  if [ "$status" -ne 0 ] && [ "$misses" -eq 0 ]; then
    echo "FAIL $part: openroad ended with status $status"
    tail -5 "$logs/check_$part.log"
    misses=1
  fi
  passed=$((passed + count))
  failed=$((failed + misses))
  echo "check_$part $(( $(date +%s) - start )) s" >> "$logs/times.txt"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
