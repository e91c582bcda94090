#!/usr/bin/env bash
# Continuous-integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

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

step "bench cases match the model" python3 model/make_cases.py --check
step "clock controller pulse simulation" bash scripts/occ_sim.sh
step "clock controller simulation fails on bad inputs" bash scripts/occ_sim.sh --expect-fail
step "four-state reset simulation" bash scripts/fourstate_sim.sh
step "bus latency simulation" bash scripts/bus_latency_sim.sh
step "bus latency simulation fails on a three-stage bus" bash scripts/bus_latency_sim.sh --expect-fail
step "four-state simulation fails on a bad input" bash scripts/fourstate_sim.sh --expect-fail
step "signoff lock, design, bench, mutants, coverage" make signoff-function
step "flow through placement with its checks" make ci-flow
step "own checks fail on bad inputs" make check-fails
step "scan shift simulation" make scan-shift
step "scan shift simulation fails on a broken chain" bash scripts/scan_shift_sim.sh --expect-fail
step "signoff early on the placed design" make signoff-early

if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
