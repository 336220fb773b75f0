#!/usr/bin/env bash
# Unit testbenches, one after another

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
log_folder=$root/build/units
mkdir -p "$log_folder"
passed=0
failed=0
status=0

for unit in label pixel link host memory crossing ports; do
  runner=$root/tests/units/$unit/run.sh
  echo "[units] $unit"
  if [ ! -f "$runner" ]; then
    echo "[units] $runner is missing, counted as one failure"
    failed=$((failed + 1))
    status=1
    continue
  fi

  # Show the runner's progress and keep its tally
  bash "$runner" "$@" 2>&1 | tee "$log_folder/$unit.log"
  result=${PIPESTATUS[0]}
  tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log_folder/$unit.log" | tail -n 1)
  if [ -z "$tally" ]; then
    echo "[units] $unit ended without a tally, counted as one failure"
    failed=$((failed + 1))
    status=1
    continue
  fi
  passed=$((passed + $(echo "$tally" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$tally" | cut -d' ' -f3)))
  if [ "$result" -ne 0 ]; then
    status=1
  fi
done

echo "$passed passed, $failed failed"
[ $status -eq 0 ] && [ $failed -eq 0 ]
