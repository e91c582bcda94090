#!/usr/bin/env bash
# Standalone constraints against the mode files

set -u

usage() {
  echo "usage: scripts/check_standalone_sdc.sh [--build DIR] [--threads N] [--expect-fail]"
  echo "  --build DIR     build folder with final.odb and handoff/ (default build/flow)"
  echo "  --threads N     threads of each timer session (default 1)"
  echo "  --expect-fail   time tests/cases/standalone_uncertainty.sdc and pass only if it differs"
}

build=build/flow
threads=1
expect_fail=0
while [ $# -gt 0 ]; do
  case "$1" in
    --build)       build=$2; shift 2 ;;
    --threads)     threads=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    -h|--help)     usage; exit 0 ;;
    *)             usage; exit 2 ;;
  esac
done
cd "$(dirname "$0")/.." || exit 2

# check tools and inputs
if ! command -v openroad >/dev/null; then
  echo "check_standalone_sdc: FAIL, openroad not found"
  exit 2
fi
for file in "$build/final.odb" "$build/handoff/parsley_uba.spef"; do
  if [ ! -f "$file" ]; then
    echo "check_standalone_sdc: FAIL, $file not found"
    exit 2
  fi
done
logs=$build/handoff/logs
mkdir -p "$logs" || exit 2
export TMPDIR=/tmp FLOW_BUILD=$build FLOW_THREADS=$threads

# time one constraint file and print its figures line
# Prints nothing when the session ended without figures.
figures() {
  local mode=$1 sdc=$2 log=$3
  MODE=$mode SDC=$sdc timeout 1800 openroad -no_splash -no_init -threads "$threads" -exit \
    scripts/check_standalone_sdc.tcl > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    echo "check_standalone_sdc: session on $sdc ended with status $status, see $log" >&2
    tail -5 "$log" >&2
    return 1
  fi
  grep "^check_standalone_sdc: figures " "$log" | sed "s/^check_standalone_sdc: figures //"
}

if [ $expect_fail -eq 1 ]; then
  modes=func
else
  modes="func shift capture"
fi

failed=0
for mode in $modes; do
  standalone=$build/handoff/parsley_uba_$mode.sdc
  if [ $expect_fail -eq 1 ]; then
    standalone=tests/cases/standalone_uncertainty.sdc
  fi
  if [ ! -f "$standalone" ]; then
    echo "check_standalone_sdc: FAIL, $standalone not found"
    exit 2
  fi

  # time the mode file and the standalone file
  echo "check_standalone_sdc: $mode, constraints/$mode.sdc and $standalone ..."
  flow=$(figures "$mode" "constraints/$mode.sdc" "$logs/standalone_flow_$mode.log") || exit 2
  alone=$(figures "$mode" "$standalone" "$logs/standalone_file_$mode.log") || exit 2
  if [ -z "$flow" ] || [ -z "$alone" ]; then
    echo "check_standalone_sdc: FAIL, no figures line for $mode"
    exit 2
  fi
  echo "check_standalone_sdc: mode file   $flow"
  echo "check_standalone_sdc: standalone  $alone"

  # compare them
  if [ "$flow" = "$alone" ]; then
    echo "check_standalone_sdc: $mode equal"
  else
    echo "check_standalone_sdc: FAIL $mode differs"
    failed=$((failed + 1))
  fi
done

if [ $expect_fail -eq 1 ]; then
  if [ $failed -eq 1 ]; then
    echo "check_standalone_sdc: PASS, the changed file was caught"
    exit 0
  fi
  echo "check_standalone_sdc: FAIL, the changed file gave the mode file's figures"
  exit 1
fi
if [ $failed -eq 0 ]; then
  echo "check_standalone_sdc: PASS, every standalone file times the block as its mode file does"
  exit 0
fi
echo "check_standalone_sdc: FAIL, $failed modes differ"
exit 1
