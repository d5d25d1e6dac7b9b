#!/usr/bin/env bash
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step model python3 -m pytest -q model
step function make function-signoff
step clock-sim make clock-sim
step xprop make xprop
step reset-phase make reset-phase
step place make place
step floorplan make check_floorplan
step scan-shift make scan-shift
step early make early-placed
step equivalence make equivalence

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
