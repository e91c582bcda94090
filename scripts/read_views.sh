#!/usr/bin/env bash
# Hand-off views read around a top level

set -u

usage() {
  echo "usage: scripts/read_views.sh [--build DIR] [--views DIR] [--threads N]"
  echo "  --build DIR    build folder with final.odb and handoff/ (default build/flow)"
  echo "  --views DIR    folder of the LEF, models and constraints (default views)"
  echo "  --threads N    threads of each timer session (default 1)"
}

build=build/flow
views=views
threads=1
while [ $# -gt 0 ]; do
  case "$1" in
    --build)   build=$2; shift 2 ;;
    --views)   views=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *)         usage; exit 2 ;;
  esac
done
cd "$(dirname "$0")/.." || exit 2

# check tools and inputs
if ! command -v openroad >/dev/null; then
  echo "read_views: FAIL, openroad not found"
  exit 2
fi
for file in "$build/final.odb" "$build/handoff/parsley_uba.spef" "$views/parsley_uba.lef" tests/cases/handoff_top.v; do
  if [ ! -f "$file" ]; then
    echo "read_views: FAIL, $file not found"
    exit 2
  fi
done
out=$build/handoff/read_views
mkdir -p "$out" || exit 2
export TMPDIR=/tmp FLOW_BUILD=$build FLOW_THREADS=$threads VIEWS=$views OUT=$out

# run one session
session() {
  local side=$1 mode=$2 corner=$3
  local log=$out/${side}_${mode}_$corner.log
  if ! SIDE=$side MODE=$mode CORNER=$corner timeout 1800 openroad -no_splash -no_init -threads "$threads" -exit \
      scripts/read_views.tcl > "$log" 2>&1; then
    echo "read_views: FAIL, $side session of $mode at $corner stopped, see $log"
    tail -5 "$log"
    return 1
  fi
  grep "^read_views: row " "$log" | sed "s/^read_views: row /read_views: /"
}

# time each model against the flat block
failed=0
for run in func:slow_1p08V_125C func:typ_1p20V_25C func:fast_1p32V_m40C shift:slow_1p08V_125C shift:fast_1p32V_m40C \
    capture:slow_1p08V_125C capture:fast_1p32V_m40C; do
  mode=${run%%:*}
  corner=${run#*:}
  if [ ! -f "$views/parsley_uba_${mode}_$corner.lib" ]; then
    echo "read_views: FAIL, $views/parsley_uba_${mode}_$corner.lib not found"
    failed=$((failed + 1))
    continue
  fi
  echo "read_views: $mode at $corner ..."
  session flat "$mode" "$corner" || { failed=$((failed + 1)); continue; }
  session model "$mode" "$corner" || failed=$((failed + 1))
done

if [ $failed -gt 0 ]; then
  echo "read_views: FAIL, $failed sessions did not finish"
  exit 1
fi
echo "read_views: done, slacks in ns by interface (flat block / model), logs in $out"
