#!/usr/bin/env bash
# Four-state reset simulation

set -u

usage() {
  echo "usage: scripts/fourstate_sim.sh [--swap RTL=FILE] [--watch NS] [--expect-fail]"
  echo "  --swap RTL=FILE  compile FILE in place of the design file RTL"
  echo "  --watch NS       idle time watched after the reset release (default 3000)"
  echo "  --expect-fail    run the known bad inputs and pass only if each one fails"
}

swaps=()
watch=3000
expect_fail=0

while [ $# -gt 0 ]; do
  case "$1" in
    --swap)        swaps+=("$2"); shift 2 ;;
    --watch)       watch=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    -h|--help)     usage; exit 0 ;;
    *)             usage; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.." || exit 2

# check tools, design files and kit models
for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "fourstate_sim: FAIL, $tool not found"
    exit 2
  fi
done

if ! rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); then
  echo "fourstate_sim: FAIL, cannot read the file list of design.json"
  exit 2
fi

kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
for file in tests/fourstate/fourstate_tb.sv $rtl "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "fourstate_sim: FAIL, $file not found (is PDK_ROOT set?)"
    exit 2
  fi
done

out=build/ownsims/fourstate
mkdir -p "$out"
export TMPDIR=/tmp

# compile and run one set of sources
# Prints one line per control output and returns 0 only if every one is known.
run_case() {
  local tag=$1
  shift
  local sources=()
  local file
  local swap
  for file in $rtl; do
    for swap in "$@"; do
      if [ "${swap%%=*}" = "$file" ]; then
        file=${swap#*=}
      fi
    done
    sources+=("$file")
  done
  for swap in "$@"; do
    if [[ " $rtl " != *" ${swap%%=*} "* ]] || [ ! -f "${swap#*=}" ]; then
      echo "fourstate_sim: FAIL, swap $swap names no design file or no source"
      return 2
    fi
  done

  local image=$out/$tag.vvp
  local log=$out/$tag.log
  echo "fourstate_sim: compiling $tag (${#sources[@]} design files, SRAM and cell models from the PDK)"
  # Specify blocks are dropped because Icarus does not take the cells'
  # edge-sensitive ifnone paths. FUNCTIONAL selects the SRAM models
  # without timing checks.
  if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -s fourstate_tb -o "$image" \
      tests/fourstate/fourstate_tb.sv "${sources[@]}" "${models[@]}" >"$out/$tag.compile.log" 2>&1; then
    grep -v "sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always" "$out/$tag.compile.log"
    echo "fourstate_sim: FAIL, $tag does not compile"
    return 2
  fi

  echo "fourstate_sim: running $tag"
  timeout 300 vvp -n "$image" +watch="$watch" >"$log" 2>&1
  local status=$?
  grep "^fourstate_tb:" "$log" | grep -v " RESULT "
  local outputs
  outputs=$(grep -cE "^fourstate_tb: (s_axis_tready|desc_ready|hreadyout|hresp|irq|scan_out) " "$log")
  if [ $status -ne 0 ]; then
    echo "fourstate_sim: $tag FAIL, simulator exit status $status (log $log)"
    return 1
  elif [ "$outputs" -ne 6 ]; then
    echo "fourstate_sim: $tag FAIL, $outputs of 6 output lines in $log"
    return 1
  elif grep -q "^fourstate_tb: RESULT PASS$" "$log"; then
    echo "fourstate_sim: $tag PASS"
    return 0
  elif grep -q "^fourstate_tb: RESULT FAIL" "$log"; then
    echo "fourstate_sim: $tag FAIL"
    return 1
  fi
  echo "fourstate_sim: $tag FAIL, no result line in $log"
  return 1
}

if [ $expect_fail -eq 0 ]; then
  run_case main "${swaps[@]}"
  if [ $? -eq 0 ]; then
    echo "fourstate_sim: PASS, every control output is 0 or 1 from the end of reset on"
    exit 0
  fi
  echo "fourstate_sim: FAIL"
  exit 1
fi

# each bad input must fail
echo "fourstate_sim: expecting a miss from tests/cases/fourstate_reset_sync_no_reset.sv"
run_case no_reset "${swaps[@]}" rtl/reset_sync.sv=tests/cases/fourstate_reset_sync_no_reset.sv
status=$?
if [ $status -eq 1 ] && grep -q "^fourstate_tb: RESULT FAIL, [1-9][0-9]* of 6 outputs unknown" "$out/no_reset.log"; then
  echo "fourstate_sim: PASS, every bad input failed as expected"
  exit 0
fi
echo "fourstate_sim: FAIL, the reset synchronizer without its reset was not caught"
exit 1
