#!/usr/bin/env bash
# Clock tree check in every mode and corner

set -u

usage() {
  echo "usage: scripts/check_clock_tree.sh [--odb FILE] [--spef-dir DIR] [--out DIR] [--expect-fail]"
  echo "  --odb FILE      database with the clock tree (default build/flow/cts.odb)"
  echo "  --spef-dir DIR  parasitics as DIR/CORNER.spef (default: estimated in each session)"
  echo "  --out DIR       folder for the session logs (default build/clock_tree)"
  echo "  --expect-fail   run the known bad inputs and pass only if each one fails"
}

odb=build/flow/cts.odb
spef_dir=
out=build/clock_tree
expect_fail=0

while [ $# -gt 0 ]; do
  case "$1" in
    --odb)         odb=$2; shift 2 ;;
    --spef-dir)    spef_dir=$2; shift 2 ;;
    --out)         out=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    -h|--help)     usage; exit 0 ;;
    *)             usage; exit 2 ;;
  esac
done

# resolve the paths before moving to the checkout
odb=$(realpath -m "$odb")
out=$(realpath -m "$out")
if [ -n "$spef_dir" ]; then
  spef_dir=$(realpath -m "$spef_dir")
fi
cd "$(dirname "$0")/.." || exit 2

# check tools and inputs
for tool in openroad timeout realpath; do
  if ! command -v "$tool" >/dev/null; then
    echo "check_clock_tree: FAIL, $tool not found"
    exit 2
  fi
done
if [ ! -f "$odb" ]; then
  echo "check_clock_tree: FAIL, database $odb not found"
  exit 2
fi
corners="slow_1p08V_125C fast_1p32V_m40C"
if [ -n "$spef_dir" ]; then
  for corner in $corners; do
    if [ ! -f "$spef_dir/$corner.spef" ]; then
      echo "check_clock_tree: FAIL, $spef_dir/$corner.spef not found"
      exit 2
    fi
  done
fi
mkdir -p "$out" || exit 2
export TMPDIR=/tmp

# run one session in the background
# The words after the log are the session's settings, as NAME=VALUE.
start_session() {
  local log=$1
  shift
  env ODB="$odb" "$@" timeout 1800 openroad -no_splash -no_init -threads 2 -exit scripts/check_clock_tree.tcl \
    >"$log" 2>&1 &
}

# wait for one session and judge it by its status and its verdict line
# Returns 0 on PASS, 1 on a miss, 2 when the session ended without a verdict.
finish_session() {
  local pid=$1
  local log=$2
  wait "$pid"
  local status=$?
  if [ $status -eq 0 ] && grep -Eq "^check_clock_tree: [^ ]+ [^ ]+ PASS$" "$log"; then
    return 0
  elif [ $status -ne 0 ] && grep -Eq "^check_clock_tree: [^ ]+ [^ ]+ FAIL, [0-9]+ failures$" "$log"; then
    return 1
  fi
  echo "check_clock_tree: session ended with status $status and no verdict, see $log"
  tail -5 "$log"
  return 2
}

if [ $expect_fail -eq 0 ]; then
  echo "check_clock_tree: $odb ($(date -r "$odb" '+%F %T'))${spef_dir:+, SPEF from $spef_dir}"
  failed=0

  # run the four sessions two at a time, one mode at both corners
  for mode in func capture; do
    pids=()
    for corner in $corners; do
      spef=
      if [ -n "$spef_dir" ]; then
        spef=$spef_dir/$corner.spef
      fi
      echo "check_clock_tree: $mode at $corner, log $out/${mode}_$corner.log"
      start_session "$out/${mode}_$corner.log" MODE=$mode CORNER=$corner SPEF="$spef"
      pids+=($!)
    done
    index=0
    for corner in $corners; do
      log=$out/${mode}_$corner.log
      finish_session "${pids[$index]}" "$log"
      status=$?
      index=$((index + 1))
      grep "^check_clock_tree: FAIL" "$log"
      if [ $status -ne 0 ]; then
        failed=$((failed + 1))
      fi
    done
  done

  # print the summary table from every session's summary lines
  echo
  printf "%-8s %-16s %-8s %6s %10s %8s %8s  %s\n" mode corner clock sinks "insertion" skew slew verdict
  for mode in func capture; do
    for corner in $corners; do
      log=$out/${mode}_$corner.log
      if ! grep -q "^check_clock_tree: summary " "$log"; then
        printf "%-8s %-16s %-8s %6s %10s %8s %8s  %s\n" "$mode" "$corner" - - - - - "FAIL (no result, see $log)"
        continue
      fi
      grep "^check_clock_tree: summary " "$log" | while read -r _ _ row_mode row_corner clock sinks insertion skew slew verdict; do
        printf "%-8s %-16s %-8s %6s %10s %8s %8s  %s\n" "$row_mode" "$row_corner" "$clock" "$sinks" "$insertion" "$skew" "$slew" "$verdict"
      done
    done
  done
  echo "(insertion and skew in ns, from the late arrivals; slew in ns, the clock net of least slack against its limit)"
  echo

  if [ $failed -eq 0 ]; then
    echo "check_clock_tree: PASS, every tree meets its targets in both modes at both corners"
    exit 0
  fi
  echo "check_clock_tree: FAIL, $failed of 4 sessions failed"
  exit 1
fi

# each bad input must fail on its own line
echo "check_clock_tree: expecting misses from tests/cases/clock_targets_tight.tcl, clock_slew_limit.sdc and clock_weak_buffers.tcl"
for file in tests/cases/clock_targets_tight.tcl tests/cases/clock_slew_limit.sdc tests/cases/clock_weak_buffers.tcl; do
  if [ ! -f "$file" ]; then
    echo "check_clock_tree: FAIL, $file not found"
    exit 2
  fi
done
corner=slow_1p08V_125C
tight_log=$out/case_targets_tight.log
slew_log=$out/case_slew_limit.log
start_session "$tight_log" MODE=func CORNER=$corner CLOCK_TARGETS=tests/cases/clock_targets_tight.tcl
tight_pid=$!
start_session "$slew_log" MODE=func CORNER=$corner SDC=tests/cases/clock_slew_limit.sdc
slew_pid=$!

# build the database with weak clock buffers
weak_odb=$out/clock_weak_buffers.odb
weak_log=$out/case_weak_buffers.log
echo "check_clock_tree: writing $weak_odb from $odb"
if ! ODB="$odb" OUT="$weak_odb" timeout 600 openroad -no_splash -no_init -threads 1 -exit tests/cases/clock_weak_buffers.tcl \
    >"$out/case_weak_buffers_build.log" 2>&1 || [ ! -f "$weak_odb" ]; then
  echo "check_clock_tree: FAIL, tests/cases/clock_weak_buffers.tcl did not write $weak_odb (log $out/case_weak_buffers_build.log)"
  wait
  exit 2
fi
grep "^clock_weak_buffers:" "$out/case_weak_buffers_build.log"

# check that a failure is shown by the expected lines and not by a stop
caught() {
  local log=$1
  shift
  local pattern
  if grep -q "^check_clock_tree: FAIL stopped" "$log"; then
    grep "^check_clock_tree: FAIL stopped" "$log"
    return 1
  fi
  for pattern in "$@"; do
    if ! grep -q "^check_clock_tree: FAIL $pattern" "$log"; then
      echo "check_clock_tree: no line 'FAIL $pattern' in $log"
      return 1
    fi
  done
  return 0
}

missed=0
finish_session $tight_pid "$tight_log"
status=$?
grep "^check_clock_tree: FAIL" "$tight_log"
if [ $status -eq 1 ] && caught "$tight_log" "clk_cmp insertion" "clk_cmp skew" "clk_cap insertion" "clk_cap skew"; then
  echo "check_clock_tree: tight targets failed as expected"
else
  echo "check_clock_tree: tight targets were not caught (log $tight_log)"
  missed=$((missed + 1))
fi
finish_session $slew_pid "$slew_log"
status=$?
grep "^check_clock_tree: FAIL" "$slew_log"
if [ $status -eq 1 ] && caught "$slew_log" "clk_cmp clock-path slew over the constraints' limit" \
    "clk_cap clock-path slew over the constraints' limit"; then
  echo "check_clock_tree: clock-path slew limit failed as expected"
else
  echo "check_clock_tree: clock-path slew limit was not caught (log $slew_log)"
  missed=$((missed + 1))
fi
odb=$weak_odb
start_session "$weak_log" MODE=func CORNER=$corner
finish_session $! "$weak_log"
status=$?
grep "^check_clock_tree: FAIL" "$weak_log"
if [ $status -eq 1 ] && caught "$weak_log" "clk_cmp clock-path slew over the Liberty limit"; then
  echo "check_clock_tree: weak clock buffers failed as expected"
else
  echo "check_clock_tree: weak clock buffers were not caught (log $weak_log)"
  missed=$((missed + 1))
fi

if [ $missed -eq 0 ]; then
  echo "check_clock_tree: PASS, every bad input failed as expected"
  exit 0
fi
echo "check_clock_tree: FAIL, $missed bad inputs were not caught"
exit 1
