#!/usr/bin/env bash
# Bench at another lane count

set -u

usage() {
  echo "usage: scripts/lanes_sim.sh [--lanes N] [--case NAME]... [--out DIR] [--jobs N] [--bridge-from COMMIT]"
  echo "  --lanes N            default of LANES in a copy of rtl/parsley_uba.sv, 3 to 5 (default 5)"
  echo "  --case NAME          run only this bench run, named as in the progress lines"
  echo "                       (test=workload, test=reset_together,seed=1), may be repeated. Any"
  echo "                       +test value of the bench is taken, also one that design.json does"
  echo "                       not list (test=reset_window). Without --case every run of"
  echo "                       design.json runs except those known to assume three lanes."
  echo "  --out DIR            folder for sources, build and logs (default build/lanes)"
  echo "  --jobs N             parallel compile jobs, and runs at once (default 2)"
  echo "  --bridge-from COMMIT take rtl/reg_bridge.sv from this commit instead of the working tree"
  echo "exit status: 0 when every run passes, 1 when a bench run fails, 2 when the check cannot run"
  echo "or a run cannot be judged (missing tool or file, failed build, time-out, crash, no result line)"
}

lanes=5
cases=()
out=build/lanes
jobs=2
bridge_from=

while [ $# -gt 0 ]; do
  case "$1" in
    --lanes)       lanes=$2; shift 2 ;;
    --case)        cases+=("$2"); shift 2 ;;
    --out)         out=$2; shift 2 ;;
    --jobs)        jobs=$2; shift 2 ;;
    --bridge-from) bridge_from=$2; shift 2 ;;
    -h|--help)     usage; exit 0 ;;
    *)             usage; exit 2 ;;
  esac
done

if ! [[ $lanes =~ ^[3-5]$ ]]; then
  echo "lanes_sim: FAIL, --lanes $lanes is outside the accepted 3 to 5"
  exit 2
fi
if ! [[ $jobs =~ ^[1-9][0-9]*$ ]]; then
  echo "lanes_sim: FAIL, --jobs $jobs is not a positive number"
  exit 2
fi

out=$(realpath -m "$out")
cd "$(dirname "$0")/.." || exit 2
start=$SECONDS

# report the time since the start
elapsed() {
  echo "$((SECONDS - start)) s"
}

# check tools, own files and kit models
for tool in verilator git python3 timeout realpath make sha256sum; do
  if ! command -v "$tool" >/dev/null; then
    echo "lanes_sim: FAIL, $tool not found"
    exit 2
  fi
done

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  tests/scan/sg13g2_slgcp_1.v
  tests/lockstep/sg13g2_mux2_2.v
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${models[@]}" tb/parsley_uba_tb.sv design.json; do
  if [ ! -f "$file" ]; then
    echo "lanes_sim: FAIL, $file not found (is PDK_ROOT set?)"
    exit 2
  fi
done

# read the file list, the bench runs and the clk_cmp period
if ! design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); then
  echo "lanes_sim: FAIL, cannot read the file list of design.json"
  exit 2
fi
if ! mapfile -t bench_runs < <(python3 -c '
import json
for run in json.load(open("design.json"))["bench"]["plusargs"]:
    print(run)
'); then
  echo "lanes_sim: FAIL, cannot read the bench runs of design.json"
  exit 2
fi
if [ ${#bench_runs[@]} -eq 0 ]; then
  echo "lanes_sim: FAIL, design.json lists no bench run"
  exit 2
fi
if ! period=$(python3 -c '
import json
print([c for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_cmp"][0]["period_ns"])
'); then
  echo "lanes_sim: FAIL, design.json gives no clk_cmp period"
  exit 2
fi
for file in $design_files; do
  if [ ! -f "$file" ]; then
    echo "lanes_sim: FAIL, $file of design.json not found"
    exit 2
  fi
done
if ! grep -qw rtl/parsley_uba.sv <<<"$design_files"; then
  echo "lanes_sim: FAIL, design.json does not list rtl/parsley_uba.sv"
  exit 2
fi

# name a run as the progress lines do, test=reset_together,seed=1
case_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

# runs that assume three lanes, with the lane counts at which they are left out
# reset_alone resets compute at symbol period base + 890 and expects the
# analysis of the burst that ended at base + 591 still to run. That holds
# for its 7,678 cycles at three lanes, not for 6,164 at four or 5,385 at five.
declare -A three_lane_runs=(
  [test=reset_alone]="4 5|its compute reset at symbol period base + 890 expects the first burst's analysis still running with the other buffer full and waiting, which holds for the analysis time at three lanes only"
)

selected=()
excluded=0
if [ ${#cases[@]} -eq 0 ]; then
  for run in "${bench_runs[@]}"; do
    name=$(case_name "$run")
    entry=${three_lane_runs[$name]:-}
    if [ -n "$entry" ] && [[ " ${entry%%|*} " == *" $lanes "* ]]; then
      echo "lanes_sim: $name left out at LANES $lanes, because ${entry#*|}"
      excluded=$((excluded + 1))
      continue
    fi
    selected+=("$run")
  done
else
  for name in "${cases[@]}"; do
    plusargs=
    for run in "${bench_runs[@]}"; do
      [ "$name" = "$(case_name "$run")" ] && plusargs=$run
    done
    if [ -z "$plusargs" ]; then
      if ! [[ $name =~ ^test=[a-z_]+(,[a-z_]+=[A-Za-z0-9_]+)*$ ]]; then
        echo "lanes_sim: FAIL, --case $name is not of the form test=NAME[,ARG=VALUE]"
        exit 2
      fi
      plusargs="+${name//,/ +}"
      echo "lanes_sim: $name is not a run of design.json, run as $plusargs"
    fi
    selected+=("$plusargs")
  done
fi
if [ ${#selected[@]} -eq 0 ]; then
  echo "lanes_sim: FAIL, no run selected"
  exit 2
fi

# check the commit of the bridge
if [ -n "$bridge_from" ] && ! git cat-file -e "$bridge_from:rtl/reg_bridge.sv" 2>/dev/null; then
  echo "lanes_sim: FAIL, commit $bridge_from or its rtl/reg_bridge.sv is not in this clone"
  exit 2
fi

# copy the RTL of design.json
rm -rf "$out/rtl" "$out/logs" "$out/parsley_uba_tb"
mkdir -p "$out/rtl" "$out/logs" || exit 2
for file in $design_files; do
  mkdir -p "$out/rtl/$(dirname "$file")"
  cp "$file" "$out/rtl/$file" || exit 2
done
echo "lanes_sim: working tree RTL with checksum $(cat $design_files | sha256sum | cut -c1-12)"

# take the bridge from another commit
if [ -n "$bridge_from" ]; then
  if ! git show "$bridge_from:rtl/reg_bridge.sv" > "$out/rtl/rtl/reg_bridge.sv"; then
    echo "lanes_sim: FAIL, cannot read rtl/reg_bridge.sv at $bridge_from"
    exit 2
  fi
  echo "lanes_sim: rtl/reg_bridge.sv taken from commit $bridge_from"
fi

# set the default of LANES
top=$out/rtl/rtl/parsley_uba.sv
pattern='^([[:space:]]*parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)[0-9]+'
if [ "$(grep -cE "$pattern" "$top")" -ne 1 ]; then
  echo "lanes_sim: FAIL, rtl/parsley_uba.sv does not hold exactly one default of LANES"
  exit 2
fi
sed -E -i "s/$pattern/\\1$lanes/" "$top" || exit 2
changed=$(diff rtl/parsley_uba.sv "$top" | grep -c '^>')
expected=1
grep -qE "${pattern%\[0-9\]+}$lanes([^0-9]|$)" rtl/parsley_uba.sv && expected=0
if [ "$(grep -cE "${pattern%\[0-9\]+}$lanes([^0-9]|$)" "$top")" -ne 1 ] || [ "$changed" -ne "$expected" ]; then
  echo "lanes_sim: FAIL, the default of LANES did not change to $lanes exactly once"
  exit 2
fi
echo "lanes_sim: LANES $lanes in the copy, line $(grep -nE "$pattern" "$top" | sed 's/[[:space:]]\+/ /g'), copy checksum" \
  "$(cd "$out/rtl" && cat $design_files | sha256sum | cut -c1-12)"

# build the bench against the copy
# Assertions are compiled in, so that the RTL's own assertions stop a run.
sources=("${models[@]}")
for file in $design_files; do sources+=("$out/rtl/$file"); done
folder=$out/parsley_uba_tb
log=$out/logs/build.log
echo "lanes_sim: building parsley_uba_tb ($(elapsed))"
if ! timeout 600 verilator --main --exe --timing --assert --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial 0 --x-assign 0 --Mdir "$folder" --top-module parsley_uba_tb -o sim \
    "${sources[@]}" tb/parsley_uba_tb.sv > "$log" 2>&1; then
  grep -E "^%Error" "$log" | head -20
  echo "lanes_sim: FAIL, parsley_uba_tb does not verilate (log $log)"
  exit 2
fi

# Compile the testbench's main process without optimization. It is one
# coroutine of some 75,000 lines, which takes two minutes at -O1 and is
# not where the simulation spends its time. Precompiled headers are off,
# because they would have to match both settings.
make_args=(-C "$folder" -f Vparsley_uba_tb.mk VK_PCH_I_FAST= VK_PCH_I_SLOW=)
largest=$(cd "$folder" && ls -S -- *.cpp | head -1)
if grep -q "eval_initial__TOP__Vtiming" "$folder/$largest"; then
  if ! timeout 600 make "${make_args[@]}" OPT_FAST=-O0 "${largest%.cpp}.o" >> "$log" 2>&1; then
    echo "lanes_sim: FAIL, parsley_uba_tb does not compile (log $log)"
    exit 2
  fi
fi
if ! timeout 900 make "${make_args[@]}" -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 sim >> "$log" 2>&1; then
  grep -E "error" "$log" | head -20
  echo "lanes_sim: FAIL, parsley_uba_tb does not compile (log $log)"
  exit 2
fi
echo "lanes_sim: parsley_uba_tb built ($(elapsed))"

# run one bench run
# Returns 0 on a pass, 1 when the bench fails, and 2 when the run could not
# be judged.
run_case() {
  local run=$1
  local name
  name=$(case_name "$run")
  local log=$out/logs/$(echo "$name" | tr -c 'A-Za-z0-9=_\n' '_').log
  local plusargs
  read -r -a plusargs <<<"$run"
  local case_start=$SECONDS
  timeout 300 "$folder/sim" +verilator+seed+1 "${plusargs[@]}" +period_ns="$period" > "$log" 2>&1
  local status=$?
  local took=$((SECONDS - case_start))
  local seen
  seen=$(sed -n 's/.*bring-up: HOST_ID read, LANES \([0-9]*\).*/\1/p' "$log" | head -1)
  local figures
  figures=$(grep "^FIGURE" "$log" | paste -sd',' - | sed 's/,/, /g')

  if grep -q "%Error: .*Assertion failed" "$log"; then
    grep -m1 "%Error: .*Assertion failed" "$log"
    echo "lanes_sim: $name FAIL in $took s, an assertion failed (log $log)"
    return 1
  elif [ $status -eq 124 ]; then
    echo "lanes_sim: $name FAIL, timed out after $took s (log $log)"
    return 2
  elif grep -q "^BENCH FAIL" "$log" && [ $status -eq 0 ]; then
    grep -m3 "ERROR" "$log"
    echo "lanes_sim: $name FAIL in $took s, $(grep -c "\] ERROR " "$log") error lines (log $log)"
    return 1
  elif [ $status -ne 0 ]; then
    grep -m3 "%Error\|ERROR" "$log"
    echo "lanes_sim: $name FAIL in $took s, simulator exit status $status (log $log)"
    return 2
  elif ! grep -q "^BENCH PASS$" "$log" || grep -q "\] ERROR " "$log"; then
    echo "lanes_sim: $name FAIL in $took s, no BENCH PASS line (log $log)"
    return 2
  elif [ "$seen" != "$lanes" ]; then
    echo "lanes_sim: $name FAIL in $took s, the bench read LANES ${seen:-nothing}, not $lanes (log $log)"
    return 2
  fi
  echo "lanes_sim: $name PASS in $took s at LANES $seen${figures:+, $figures}"
  return 0
}

# run the cases, jobs at a time
index=0
for run in "${selected[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "lanes_sim: running $(case_name "$run") ($(elapsed))"
  ( run_case "$run"; echo $? > "$out/logs/status_$index" ) &
  index=$((index + 1))
done
wait

passed=0
failed=0
unjudged=0
for index in "${!selected[@]}"; do
  case "$(cat "$out/logs/status_$index" 2>/dev/null)" in
    0) passed=$((passed + 1)) ;;
    1) failed=$((failed + 1)) ;;
    *) unjudged=$((unjudged + 1)) ;;
  esac
done

echo "lanes_sim: $passed passed, $failed failed, $unjudged not judged, $excluded left out at LANES $lanes"
if [ $unjudged -ne 0 ]; then
  echo "lanes_sim: FAIL, $unjudged runs could not be judged at LANES $lanes ($(elapsed))"
  exit 2
fi
if [ $failed -ne 0 ]; then
  echo "lanes_sim: FAIL, $failed of ${#selected[@]} runs fail at LANES $lanes ($(elapsed))"
  exit 1
fi
echo "lanes_sim: PASS, $passed runs at LANES $lanes ($(elapsed))"
exit 0
