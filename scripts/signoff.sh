#!/usr/bin/env bash
# Sign-off run: the signoff command, then the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.." || exit 2

build=${BUILD:-build/flow}
out=build/signoff/parsley_uba
own=build/signoff/own
pending=signoff/pending
mkdir -p "$own"

# run the signoff command with every check
# SIGNOFF_ARGS takes --record, after a change that moves the main figures
extra=${SIGNOFF_ARGS:-}
echo "signoff: signoff run signoff/parsley_uba.toml -D flow=$build $extra"
signoff run signoff/parsley_uba.toml -D flow="$build" $extra > "$own/signoff.log" 2>&1
signoff_status=$?
verdict=$(tail -1 "$own/signoff.log")
echo "signoff: $verdict (exit $signoff_status)"

# run one own check and log it
results=()
failed=0
own_check() {
  local key=$1
  shift
  echo "signoff: own check $key ..."
  local start=$SECONDS
  if "$@" > "$own/$key.log" 2>&1; then
    results+=("$key pass $((SECONDS - start)) s")
  elif [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
    results+=("$key open (pending) $((SECONDS - start)) s")
  else
    results+=("$key FAIL $((SECONDS - start)) s")
    failed=$((failed + 1))
  fi
  tail -3 "$own/$key.log" | sed "s/^/  $key: /"
}

own_check scan_shift bash scripts/scan_shift_sim.sh --odb "$build/final.odb" --chains "$build/reports/scan_chains.txt"
own_check fourstate bash scripts/fourstate_sim.sh
own_check occ_pulses bash scripts/occ_sim.sh
own_check occ_routed bash scripts/occ_sim.sh --routed --odb "$build/final.odb" --spef-dir "$out/parasitics" \
  --out "$own/occ_routed"
own_check occ_routed_cases bash scripts/occ_sim.sh --routed --expect-fail --odb "$build/final.odb" \
  --spef-dir "$out/parasitics" --out "$own/occ_routed_cases"
own_check clock_tree bash scripts/check_clock_tree.sh --odb "$build/final.odb" --spef-dir "$out/parasitics" --out "$own/clock_tree"
own_check bus_latency bash scripts/bus_latency_sim.sh --netlist "$out/layout/final.v"
own_check standalone_sdc bash scripts/check_standalone_sdc.sh --build "$build"
own_check utilization env ODB="$build/detail.odb" openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# summarize
echo "signoff: command: $verdict"
for line in "${results[@]}"; do
  echo "signoff: own: $line"
done
if [ "$signoff_status" -ne 0 ] || [ "$failed" -gt 0 ]; then
  echo "signoff: NOT SIGNED OFF ($failed own checks failed outside pending)"
  exit 1
fi
echo "signoff: command and own checks give no failure outside pending"
