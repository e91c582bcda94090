#!/usr/bin/env bash
# Clock-controller pulse simulation

set -u

usage() {
  echo "usage: scripts/occ_sim.sh [--ctrl FILE] [--window NS] [--step NS] [--expect-fail]"
  echo "  --ctrl FILE     controller source to simulate (default rtl/clock_ctrl.sv)"
  echo "  --window NS     scan_en low time per capture, a multiple of 40 (default 120)"
  echo "  --step NS       step of the scan_en fall through the functional period (default 0.1)"
  echo "  --expect-fail   run the known bad inputs and pass only if each one fails"
}

ctrl=rtl/clock_ctrl.sv
window=120
step=0.1
expect_fail=0

while [ $# -gt 0 ]; do
  case "$1" in
    --ctrl)        ctrl=$2; shift 2 ;;
    --window)      window=$2; shift 2 ;;
    --step)        step=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    -h|--help)     usage; exit 0 ;;
    *)             usage; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.." || exit 2

# check tools and PDK models
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "occ_sim: FAIL, $tool not found"
    exit 2
  fi
done
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  if [ ! -f "$file" ]; then
    echo "occ_sim: FAIL, PDK cell model $file not found (is PDK_ROOT set?)"
    exit 2
  fi
done

out=build/occ
mkdir -p "$out"

# compile and run one controller source at one window for both clocks
# Prints one result line per clock and returns 0 only if both pass.
run_case() {
  local source=$1
  local case_window=$2
  local tag=$3
  local image=$out/$tag.vvp
  local failed=0

  if [ $(( ${case_window%.*} % 40 )) -ne 0 ] || [ "${case_window%.*}" != "$case_window" ]; then
    echo "occ_sim: FAIL, window $case_window ns is not a whole number of scan_clk periods"
    return 2
  fi

  echo "occ_sim: compiling $source"
  # The PDK models use edge-sensitive ifnone paths that Icarus does not
  # support, so specify blocks are dropped. Every PDK delay is zero anyway.
  if ! iverilog -g2012 -gno-specify -o "$image" \
      tests/occ/occ_tb.sv "$source" rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_2ff.sv \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" >"$out/$tag.compile.log" 2>&1; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$out/$tag.compile.log"
    echo "occ_sim: FAIL, $source does not compile"
    return 2
  fi

  for clock in clk_cmp:8.695 clk_cap:12.207; do
    local name=${clock%%:*}
    local period=${clock##*:}
    local log=$out/$tag.$name.log
    echo "occ_sim: running $name at $period ns, window $case_window ns"
    timeout 600 vvp -n "$image" +name="$name" +period="$period" +window="$case_window" +step="$step" >"$log" 2>&1
    local status=$?
    grep "^occ_tb:" "$log" | grep -v " RESULT "
    if [ $status -ne 0 ]; then
      echo "occ_sim: $name FAIL, simulator exit status $status (log $log)"
      failed=1
    elif grep -q "^occ_tb: RESULT $name PASS$" "$log"; then
      echo "occ_sim: $name PASS"
    elif grep -q "^occ_tb: RESULT $name FAIL$" "$log"; then
      echo "occ_sim: $name FAIL"
      failed=1
    else
      echo "occ_sim: $name FAIL, no result line in $log"
      failed=1
    fi
  done
  return $failed
}

if [ $expect_fail -eq 0 ]; then
  run_case "$ctrl" "$window" main
  status=$?
  if [ $status -eq 0 ]; then
    echo "occ_sim: PASS, both controllers give two full pulses per capture and none during shift"
    exit 0
  fi
  echo "occ_sim: FAIL"
  exit 1
fi

# each bad input must fail
unexpected=0

echo "occ_sim: expecting a miss from tests/cases/occ_ctrl_and_gate.sv"
run_case tests/cases/occ_ctrl_and_gate.sv 120 and_gate
if [ $? -ne 1 ]; then
  echo "occ_sim: the AND-gate controller was not caught"
  unexpected=1
fi

echo "occ_sim: expecting a miss from a 40 ns capture window"
run_case rtl/clock_ctrl.sv 40 short_window
if [ $? -ne 1 ]; then
  echo "occ_sim: the 40 ns window was not caught"
  unexpected=1
fi

if [ $unexpected -eq 0 ]; then
  echo "occ_sim: PASS, every bad input failed as expected"
  exit 0
fi
echo "occ_sim: FAIL, a bad input passed"
exit 1
