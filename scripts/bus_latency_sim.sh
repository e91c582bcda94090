#!/usr/bin/env bash
# Bus latency simulation

set -u

usage() {
  echo "usage: scripts/bus_latency_sim.sh [--netlist FILE] [--out DIR] [--seed N] [--expect-fail]"
  echo "  --netlist FILE  simulate this gate-level netlist of parsley_uba instead of the RTL"
  echo "  --out DIR       folder for images and logs (default build/ownsims/bus_latency)"
  echo "  --seed N        seed of the bus words and of the reset and scan_en timing (default 1)"
  echo "  --expect-fail   run the RTL with tests/cases/bus_pipe_three_stages.sv and pass only if it fails"
}

netlist=
out=build/ownsims/bus_latency
seed=1
expect_fail=0

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)     netlist=$(realpath -m "$2"); shift 2 ;;
    --out)         out=$(realpath -m "$2"); shift 2 ;;
    --seed)        seed=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    -h|--help)     usage; exit 0 ;;
    *)             usage; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.." || exit 2

if [ -n "$netlist" ] && [ $expect_fail -eq 1 ]; then
  echo "bus_latency_sim: FAIL, --expect-fail runs on the RTL and takes no --netlist"
  exit 2
fi

# check tools, design files and kit models
for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "bus_latency_sim: FAIL, $tool not found"
    exit 2
  fi
done

if ! rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); then
  echo "bus_latency_sim: FAIL, cannot read the file list of design.json"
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
bench=tests/bus/bus_latency_tb.sv
bad_pipe=tests/cases/bus_pipe_three_stages.sv
for file in $bench $bad_pipe $rtl "${models[@]}" ${netlist:+"$netlist"}; do
  if [ ! -f "$file" ]; then
    echo "bus_latency_sim: FAIL, $file not found (is PDK_ROOT set?)"
    exit 2
  fi
done

mkdir -p "$out" || exit 2
export TMPDIR=/tmp

# compile and run one set of sources
# Returns 0 only if both phases report and the bench passes.
run_case() {
  local tag=$1
  shift
  local image=$out/$tag.vvp
  local log=$out/$tag.log
  local start=$SECONDS

  local what="$# design files"
  if [ $# -eq 1 ]; then
    what=$1
  fi
  echo "bus_latency_sim: compiling $tag ($what, SRAM and cell models from the PDK)"
  # Specify blocks are dropped because Icarus does not take the cells'
  # edge-sensitive ifnone paths. FUNCTIONAL selects the SRAM models
  # without timing checks.
  if ! timeout 600 iverilog -g2012 -gno-specify -DFUNCTIONAL -s bus_latency_tb -o "$image" \
      $bench "$@" "${models[@]}" >"$out/$tag.compile.log" 2>&1; then
    grep -v "sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always" "$out/$tag.compile.log" | head -20
    echo "bus_latency_sim: FAIL, $tag does not compile"
    return 2
  fi
  echo "bus_latency_sim: compiled in $((SECONDS - start)) s, running"

  start=$SECONDS
  timeout 900 vvp -n "$image" +seed="$seed" >"$log" 2>&1
  local status=$?
  grep "^bus_latency_tb:" "$log" | grep -v " RESULT "
  echo "bus_latency_sim: ran in $((SECONDS - start)) s"
  if [ $status -ne 0 ]; then
    echo "bus_latency_sim: $tag FAIL, simulator exit status $status (log $log)"
    return 1
  elif ! grep -q "^bus_latency_tb: func phase, [0-9]* cycles compared" "$log" \
      || ! grep -q "^bus_latency_tb: capture phase, [0-9]* captures compared" "$log"; then
    echo "bus_latency_sim: $tag FAIL, a phase did not report (log $log)"
    return 1
  elif grep -q "^bus_latency_tb: RESULT PASS$" "$log"; then
    echo "bus_latency_sim: $tag PASS"
    return 0
  elif grep -q "^bus_latency_tb: RESULT FAIL" "$log"; then
    grep "^bus_latency_tb: RESULT FAIL" "$log"
    echo "bus_latency_sim: $tag FAIL"
    return 1
  fi
  echo "bus_latency_sim: $tag FAIL, no result line in $log"
  return 1
}

# gate-level netlist
# The netlist is copied first, because the flow may rewrite it during the run.
if [ -n "$netlist" ]; then
  cp "$netlist" "$out/netlist.v" || {
    echo "bus_latency_sim: FAIL, cannot copy $netlist"
    exit 2
  }
  echo "bus_latency_sim: copied $netlist ($(date -r "$netlist" '+%F %T'))"
  run_case netlist "$out/netlist.v"
  if [ $? -eq 0 ]; then
    echo "bus_latency_sim: PASS, bus_out follows bus_in by exactly two clk_cap cycles in the netlist"
    exit 0
  fi
  echo "bus_latency_sim: FAIL"
  exit 1
fi

# RTL
if [ $expect_fail -eq 0 ]; then
  run_case rtl $rtl
  if [ $? -eq 0 ]; then
    echo "bus_latency_sim: PASS, bus_out follows bus_in by exactly two clk_cap cycles in the RTL"
    exit 0
  fi
  echo "bus_latency_sim: FAIL"
  exit 1
fi

# three-stage pipeline in place of rtl/bus_pipe.sv
# Both phases must see the extra cycle, not just any failure.
if [[ " $rtl " != *" rtl/bus_pipe.sv "* ]]; then
  echo "bus_latency_sim: FAIL, rtl/bus_pipe.sv is not in the file list of design.json"
  exit 2
fi
echo "bus_latency_sim: expecting a miss from $bad_pipe"
run_case three_stages ${rtl/rtl\/bus_pipe.sv/$bad_pipe}
status=$?
log=$out/three_stages.log
if [ $status -eq 1 ] \
    && grep -q "^bus_latency_tb: MISS func .*, latency 3 instead of 2 cycles$" "$log" \
    && grep -q "^bus_latency_tb: MISS capture .*, latency 3 instead of 2 cycles$" "$log"; then
  echo "bus_latency_sim: PASS, the three-stage pipeline failed with latency 3 in both phases"
  exit 0
fi
echo "bus_latency_sim: FAIL, the three-stage pipeline was not caught as a latency fault"
exit 1
