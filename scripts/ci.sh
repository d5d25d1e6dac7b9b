#!/usr/bin/env bash
set -uo pipefail

# Three lanes run side by side after the model and synthesis: the function checks, the flow with the
# checks of its layout and the proofs of its last netlist, against the RTL and against release 1.1,
# and the equivalence of the synthesized netlist. Each lane writes its log and one result line a step.
out=build/ci
rm -rf "$out"
mkdir -p "$out"

step() {
  local lane=$1
  local name=$2
  shift 2
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "pass $name $((SECONDS - start))" >> "$out/$lane.results"
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$out/$lane.results"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    return 1
  fi
}

# a step after a failed one in its lane is not run, and counts as failed
lane() {
  local lane=$1
  shift
  local failed=0
  for entry in "$@"; do
    read -r name command <<< "$entry"
    if [ "$failed" -eq 1 ]; then
      echo "FAIL $name not run: an earlier step of the lane failed" >> "$out/$lane.results"
      continue
    fi
    step "$lane" "$name" bash -c "$command" || failed=1
  done
}

started=$SECONDS

lane sources "model python3 -m pytest -q model" > "$out/sources.log" 2>&1
cat "$out/sources.log"
if grep -q '^FAIL' "$out/sources.log" "$out/sources.results"; then
  echo "failed: sources"
  exit 1
fi

lane synth "synth make synth" > "$out/synth.log" 2>&1

lane function \
  "function make function-signoff" \
  "clock-sim make clock-sim" \
  "xprop make xprop" \
  "reset-phase make reset-phase" \
  "model-eval make model-eval" \
  > "$out/function.log" 2>&1 &

lane flow \
  "place make place" \
  "floorplan make check_floorplan" \
  "scan-shift make scan-shift" \
  "route make finish" \
  "routed-slack python3 scripts/check_routed_slack.py build/ror_top/finish/timing.txt --pending signoff/pending" \
  "equivalence-final make equivalence-final" \
  "clock-report scripts/listed.sh clock_tree make clock_report" \
  "early make early-placed" \
  > "$out/flow.log" 2>&1 &

lane proofs \
  "equivalence make equivalence" \
  > "$out/proofs.log" 2>&1 &

wait

passed=0
failed=0
for lane in synth function flow proofs; do
  echo "--- lane $lane"
  cat "$out/$lane.log"
done
echo "--- results"
for lane in sources synth function flow proofs; do
  while read -r verdict name rest; do
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
      echo "pass    $name ($rest s)"
    else
      failed=$((failed + 1))
      echo "FAILED  $name $rest"
    fi
  done < "$out/$lane.results"
done
echo "$passed passed, $failed failed, $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
