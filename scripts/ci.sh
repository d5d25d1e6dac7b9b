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

# a check whose miss the pending list names must still miss, and is counted as open
listed() {
  local key=$1
  shift
  if ! grep -q "^$key " signoff/pending; then
    "$@"
    return
  fi
  local name=$2
  echo "=== $name (open: $key)"
  if "${@:3}"; then
    failed=$((failed + 1))
    failures+=("$name passes, so the pending row $key must go")
  else
    passed=$((passed + 1))
    echo "=== $name: open, listed as $key"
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
step route make finish
step routed-slack python3 scripts/check_routed_slack.py build/ror_top/finish/timing.txt --pending signoff/pending
listed clock_tree step clock-report make clock_report
step early make early-placed
step equivalence make equivalence

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
