#!/usr/bin/env bash
# Continuous-integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
logs=build/ci
mkdir -p "$logs"

# run one step and count it
step() {
  local name=$1
  shift
  echo "ci: ${name} ..."
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: ${name} FAILED after $((SECONDS - start)) s"
  fi
}

# run one step in the background, its output in a log of its own
declare -A pids
background() {
  local name=$1
  shift
  local log="$logs/$(echo "$name" | tr -c 'a-z0-9\n' '_').log"
  echo "ci: ${name} started, log in ${log}"
  ( begin=$SECONDS; "$@"; status=$?; echo $((SECONDS - begin)) > "$log.time"; exit $status ) > "$log" 2>&1 &
  pids[$name]=$!
  logfile[$name]=$log
}
declare -A logfile

# collect every background step
collect() {
  local name
  for name in "${!pids[@]}"; do
    if wait "${pids[$name]}"; then
      passed=$((passed + 1))
      echo "ci: ${name} passed in $(cat "${logfile[$name]}.time") s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: ${name} FAILED after $(cat "${logfile[$name]}.time" 2>/dev/null) s, last lines of ${logfile[$name]}:"
      tail -20 "${logfile[$name]}"
    fi
  done
  pids=()
}

step "bench cases match the model" python3 model/make_cases.py --check
step "clock controller pulse simulation" bash scripts/occ_sim.sh
step "clock controller simulation fails on bad inputs" bash scripts/occ_sim.sh --expect-fail
step "four-state reset simulation" bash scripts/fourstate_sim.sh
step "bus latency simulation" bash scripts/bus_latency_sim.sh
step "bus latency simulation fails on a three-stage bus" bash scripts/bus_latency_sim.sh --expect-fail
step "four-state simulation fails on a bad input" bash scripts/fourstate_sim.sh --expect-fail

# The sign-off of the function needs no layout, so it runs beside the flow.
background "signoff lock, design, bench, mutants, coverage" make signoff-function
background "lockstep against release 1.0, then a late gate enable" make lockstep lockstep-fails
background "bench at four and five lanes, then release 1.0's bridge" make lanes lanes-fails
# With -j the constraint checks of the three modes run beside the detailed
# placement, which needs none of them.
step "flow through placement with its checks" make -j3 ci-flow
collect

# The good and the broken chain share one simulation folder, so they run in turn.
scan_shift_both() {
  make scan-shift && bash scripts/scan_shift_sim.sh --expect-fail
}

# The checks on the placed design read it and write logs of their own.
background "own checks fail on bad inputs" make -j4 check-fails
background "scan shift simulation, then its broken chain" scan_shift_both
background "signoff early on the placed design" make signoff-early
collect

if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
