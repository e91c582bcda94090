#!/usr/bin/env bash
# Lockstep simulation against release 1.0

set -u

usage() {
  echo "usage: scripts/lockstep_sim.sh [--bad-enable [--gate [MODULE.]INSTANCE]] [--release-bridge] [--case NAME]... [--out DIR] [--jobs N]"
  echo "  --bad-enable     delay one clock gate's enable by a cycle in a copy of the working RTL"
  echo "                   and pass only if the outputs then differ from release 1.0"
  echo "  --gate GATE      clock_gate instance to delay, optionally after its module's name"
  echo "                   (default: the first u_clock_gate* in file order, else u_gate of the"
  echo "                   clock controllers)"
  echo "  --release-bridge compare with release 1.0's own bridge, whose answers after a host"
  echo "                   reset that meets a far transfer differ from the working tree's"
  echo "  --case NAME      run only this case (a bench run such as test=workload, or an own run"
  echo "                   such as own:release_idle), may be repeated"
  echo "  --out DIR        folder for sources, builds and logs (default build/lockstep)"
  echo "  --jobs N         parallel compile jobs of each build, and cases run at once (default 2)"
}

release=42d18dc
bad_enable=0
release_bridge=0
gate=
cases=()
out=build/lockstep
jobs=2

while [ $# -gt 0 ]; do
  case "$1" in
    --bad-enable) bad_enable=1; shift ;;
    --release-bridge) release_bridge=1; shift ;;
    --gate)       gate=$2; shift 2 ;;
    --case)       cases+=("$2"); shift 2 ;;
    --out)        out=$2; shift 2 ;;
    --jobs)       jobs=$2; shift 2 ;;
    -h|--help)    usage; exit 0 ;;
    *)            usage; exit 2 ;;
  esac
done

out=$(realpath -m "$out")
cd "$(dirname "$0")/.." || exit 2
start=$SECONDS

# report the time since the start
elapsed() {
  echo "$((SECONDS - start)) s"
}

# check tools, own files and kit models
for tool in verilator git tar python3 timeout realpath make; do
  if ! command -v "$tool" >/dev/null; then
    echo "lockstep_sim: FAIL, $tool not found"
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
harness=(tests/lockstep/parsley_uba_lockstep.sv)
for file in "${models[@]}" "${harness[@]}" tests/lockstep/lockstep_tb.sv tb/parsley_uba_tb.sv design.json; do
  if [ ! -f "$file" ]; then
    echo "lockstep_sim: FAIL, $file not found (is PDK_ROOT set?)"
    exit 2
  fi
done

# list the cases: the bench's twelve runs, then the own ones
if ! mapfile -t bench_runs < <(python3 -c '
import json
for run in json.load(open("design.json"))["bench"]["plusargs"]:
    print(run)
'); then
  echo "lockstep_sim: FAIL, cannot read the bench runs of design.json"
  exit 2
fi
if [ ${#bench_runs[@]} -eq 0 ]; then
  echo "lockstep_sim: FAIL, design.json lists no bench run"
  exit 2
fi
all_cases=()
for run in "${bench_runs[@]}"; do
  all_cases+=("bench:$run")
done
all_cases+=("own:+test=release_idle" "own:+test=slots_full" "own:+test=compute_resets")

# name a case as the runs are named, test=workload or own:release_idle
case_name() {
  local name=${1#*:}
  name=$(echo "$name" | sed 's/^+//; s/ +/,/g')
  case "$1" in
    own:*) echo "own:${name#test=}" ;;
    *)     echo "$name" ;;
  esac
}

selected=()
for entry in "${all_cases[@]}"; do
  if [ ${#cases[@]} -eq 0 ]; then
    selected+=("$entry")
    continue
  fi
  for name in "${cases[@]}"; do
    [ "$name" = "$(case_name "$entry")" ] && selected+=("$entry")
  done
done
if [ ${#selected[@]} -eq 0 ] || { [ ${#cases[@]} -gt 0 ] && [ ${#selected[@]} -ne ${#cases[@]} ]; }; then
  echo "lockstep_sim: FAIL, --case names no known case (known: $(for e in "${all_cases[@]}"; do printf '%s ' "$(case_name "$e")"; done))"
  exit 2
fi

# find release 1.0 in the clone
if ! git cat-file -e "$release^{commit}" 2>/dev/null; then
  echo "lockstep_sim: FAIL, commit $release (release 1.0) is not in this clone"
  exit 2
fi

# lay out both copies of the RTL
rm -rf "$out/release" "$out/working" "$out/logs" "$out/parsley_uba_tb" "$out/lockstep_tb"
mkdir -p "$out/release" "$out/working" "$out/logs" || exit 2
if ! git archive "$release" rtl design.json | tar -x -C "$out/release"; then
  echo "lockstep_sim: FAIL, git archive of $release did not unpack"
  exit 2
fi

# give release 1.0 the working tree's bridge
# The bridge's host-reset mend changes what the ports answer after a host
# reset that meets a far transfer, and it has no clock gate, so the
# reference takes it and the comparison still judges the gates alone.
if [ "$release_bridge" -eq 0 ]; then
  if ! cp rtl/reg_bridge.sv "$out/release/rtl/reg_bridge.sv"; then
    echo "lockstep_sim: FAIL, cannot copy rtl/reg_bridge.sv into the release copy"
    exit 2
  fi
  echo "lockstep_sim: release 1.0 RTL with the working tree's rtl/reg_bridge.sv"
fi
if ! working_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); then
  echo "lockstep_sim: FAIL, cannot read the file list of design.json"
  exit 2
fi
if ! release_files=$(cd "$out/release" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); then
  echo "lockstep_sim: FAIL, cannot read the file list of design.json at $release"
  exit 2
fi
for file in $working_files; do
  mkdir -p "$out/working/$(dirname "$file")"
  cp "$file" "$out/working/$file" || exit 2
done

# give every module of a copy a prefix, so that both copies elaborate together
# Kit cells and SRAM macros keep their names, because both copies share
# their models.
rename_modules() {
  local folder=$1
  local prefix=$2
  shift 2
  local names
  names=$(cd "$folder" && sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$@" | sort -u)
  if [ -z "$names" ] || ! grep -qx parsley_uba <<<"$names"; then
    echo "lockstep_sim: FAIL, no parsley_uba module among the files of $folder"
    return 2
  fi
  local pattern
  pattern=$(paste -sd'|' <<<"$names")
  local file
  for file in "$@"; do
    sed -E -i "s/\\b($pattern)\\b/${prefix}_\\1/g" "$folder/$file" || return 2
  done
  echo "lockstep_sim: $(wc -l <<<"$names") modules of $folder renamed with prefix ${prefix}_"
}

echo "lockstep_sim: release 1.0 RTL from $release, working tree RTL with checksum" \
  "$(cd "$out/working" && cat $working_files | sha256sum | cut -c1-12)"
rename_modules "$out/release" release $release_files || exit 2
rename_modules "$out/working" working $working_files || exit 2

# delay the enable of one clock gate in the working copy
# The register takes the enable on the gate's own input clock, so the gate
# opens one cycle after the registers behind it first need an edge.
delay_gate() {
  local module=
  local instance=$gate
  local file
  local found=
  if [[ $gate == *.* ]]; then
    module=${gate%%.*}
    instance=${gate#*.}
  fi
  if [ -z "$instance" ]; then
    instance=$(cd "$out/working" && grep -ho 'working_clock_gate[[:space:]]\+\(#([^)]*)[[:space:]]*\)\?u_clock_gate[A-Za-z0-9_]*' \
                 $working_files | awk '{print $NF}' | head -1)
    [ -z "$instance" ] && instance=u_gate
  fi
  for file in $working_files; do
    if [ -n "$module" ] && ! grep -q "^[[:space:]]*module[[:space:]]\+working_${module}\b" "$out/working/$file"; then
      continue
    fi
    if grep -q "working_clock_gate\b.*\b${instance}\b" "$out/working/$file"; then
      found=$file
      break
    fi
  done
  if [ -z "$found" ]; then
    echo "lockstep_sim: FAIL, no clock_gate instance ${gate:-$instance} in the working RTL"
    return 2
  fi
  module=$(sed -n 's/^[[:space:]]*module[[:space:]]\+working_\([A-Za-z0-9_]*\).*/\1/p' "$out/working/$found" | head -1)
  gate=$module.$instance
  local late=${instance}_late_enable
  awk -v late="$late" -v instance="$instance" '
    function flush(   i, clk, enable, line) {
      clk = body
      sub(/.*\.clk[[:space:]]*\(/, "", clk)
      sub(/\).*/, "", clk)
      enable = body
      sub(/.*\.en[[:space:]]*\(/, "", enable)
      if (!sub(/\)[[:space:]]*,.*/, "", enable)) sub(/\)[[:space:]]*\)[[:space:]]*;.*/, "", enable)
      print "  logic " late ";"
      print ""
      print "  always_ff @(posedge " clk ") begin"
      print "    " late " <= " enable ";"
      print "  end"
      print ""
      for (i = 1; i <= n; i++) {
        line = lines[i]
        if (line ~ /\.en[[:space:]]*\(/) sub(/\(.*\)/, "(" late ")", line)
        print line
      }
      changed++
    }
    !inside && $0 ~ ("working_clock_gate([^A-Za-z0-9_].*[^A-Za-z0-9_]|[^A-Za-z0-9_])" instance "([^A-Za-z0-9_]|$)") {
      inside = 1
      n = 0
      body = ""
    }
    inside {
      lines[++n] = $0
      body = body " " $0
      if ($0 ~ /\);/) {
        inside = 0
        flush()
      }
      next
    }
    { print }
    END { if (changed != 1) exit 1 }
  ' "$out/working/$found" > "$out/working/$found.late" || {
    echo "lockstep_sim: FAIL, could not delay the enable of $gate in $found"
    return 2
  }
  mv "$out/working/$found.late" "$out/working/$found"
  if ! grep -q "${late} <=" "$out/working/$found"; then
    echo "lockstep_sim: FAIL, the enable of $gate in $found is unchanged"
    return 2
  fi
  echo "lockstep_sim: enable of $gate ($found) delayed by one cycle:"
  grep -n "$late" "$out/working/$found" | sed 's/^/  /'
}

if [ $bad_enable -eq 1 ]; then
  delay_gate || exit 2
fi

# build one Verilator image for the bench and one for the own cases
sources=("${models[@]}")
for file in $release_files; do sources+=("$out/release/$file"); done
for file in $working_files; do sources+=("$out/working/$file"); done
sources+=("${harness[@]}")

# Zero initial values and zero X assignments make both copies start alike
# and stay alike. Assertions are compiled in, so that the RTL's own
# assertions stop a run.
build() {
  local top=$1
  local bench=$2
  local folder=$out/$top
  local log=$out/logs/build_$top.log
  rm -rf "$folder"
  echo "lockstep_sim: building $top ($(elapsed))"
  if ! timeout 600 verilator --main --exe --timing --assert --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= --x-initial 0 --x-assign 0 --Mdir "$folder" --top-module "$top" -o sim \
      "${sources[@]}" "$bench" > "$log" 2>&1; then
    grep -E "^%Error" "$log" | head -20
    echo "lockstep_sim: FAIL, $top does not verilate (log $log)"
    return 1
  fi

  # Compile the testbench's main process without optimization. It is one
  # coroutine of some 75,000 lines, which takes two minutes at -O1 and is
  # not where the simulation spends its time. Precompiled headers are off,
  # because they would have to match both settings.
  local make_args=(-C "$folder" -f "V$top.mk" VK_PCH_I_FAST= VK_PCH_I_SLOW=)
  local largest
  largest=$(cd "$folder" && ls -S -- *.cpp | head -1)
  if grep -q "eval_initial__TOP__Vtiming" "$folder/$largest"; then
    if ! timeout 600 make "${make_args[@]}" OPT_FAST=-O0 "${largest%.cpp}.o" >> "$log" 2>&1; then
      echo "lockstep_sim: FAIL, $top does not compile (log $log)"
      return 1
    fi
  fi
  if ! timeout 900 make "${make_args[@]}" -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 sim >> "$log" 2>&1; then
    grep -E "error" "$log" | head -20
    echo "lockstep_sim: FAIL, $top does not compile (log $log)"
    return 1
  fi
  echo "lockstep_sim: $top built ($(elapsed))"
}

# build the images that the selected cases need
# A bad enable builds the own testbench only once the bench's runs have
# shown no mismatch, because the first run usually shows one.
need_bench=0
need_own=0
for entry in "${selected[@]}"; do
  case "$entry" in
    own:*) need_own=1 ;;
    *)     need_bench=1 ;;
  esac
done
[ $bad_enable -eq 1 ] && [ $need_bench -eq 1 ] && need_own=0

build_images() {
  local pids=()
  local pid
  local failed=0
  [ "$1" -eq 1 ] && { build parsley_uba_tb tb/parsley_uba_tb.sv & pids+=($!); }
  [ "$2" -eq 1 ] && { build lockstep_tb tests/lockstep/lockstep_tb.sv & pids+=($!); }
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  if [ $failed -ne 0 ]; then
    echo "lockstep_sim: FAIL, a build failed after $(elapsed)"
    return 1
  fi
}

build_images $need_bench $need_own || exit 1

# run one case
# Returns 0 when both copies agree to the end, 1 on a mismatch or a failed
# assertion, and 2 when the case could not be judged.
run_case() {
  local entry=$1
  local name
  name=$(case_name "$entry")
  local log=$out/logs/$(echo "$name" | tr -c 'A-Za-z0-9=_\n' '_').log
  local image=$out/parsley_uba_tb/sim
  [[ $entry == own:* ]] && image=$out/lockstep_tb/sim
  local plusargs
  read -r -a plusargs <<<"${entry#*:}"
  local case_start=$SECONDS
  timeout 600 "$image" +verilator+seed+1 "${plusargs[@]}" +period_ns=8.695 > "$log" 2>&1
  local status=$?
  local took=$((SECONDS - case_start))
  local compared
  compared=$(sed -n 's/^lockstep: \([0-9]*\) clock edges compared.*/\1/p' "$log" | tail -1)

  if grep -q "^lockstep: MISMATCH" "$log"; then
    grep "^lockstep: MISMATCH" "$log" | head -1 | sed 's/^lockstep:/lockstep_sim:/'
    echo "lockstep_sim: $name FAIL in $took s, outputs differ (log $log)"
    return 1
  elif grep -q "%Error: .*Assertion failed" "$log"; then
    grep -m1 "%Error: .*Assertion failed" "$log"
    echo "lockstep_sim: $name FAIL in $took s, an assertion failed (log $log)"
    return 1
  elif [ $status -eq 124 ]; then
    echo "lockstep_sim: $name FAIL, timed out after $took s (log $log)"
    return 2
  elif [ $status -ne 0 ]; then
    grep -m3 "%Error\|ERROR" "$log"
    echo "lockstep_sim: $name FAIL in $took s, simulator exit status $status (log $log)"
    return 2
  elif ! grep -q "^BENCH PASS$" "$log" || grep -q "^BENCH FAIL" "$log"; then
    grep -m3 "ERROR" "$log"
    echo "lockstep_sim: $name FAIL in $took s, the bench does not pass with equal outputs (log $log)"
    return 2
  elif [ -z "$compared" ] || [ "$compared" -eq 0 ]; then
    echo "lockstep_sim: $name FAIL in $took s, no clock edge compared (log $log)"
    return 2
  fi
  echo "lockstep_sim: $name PASS in $took s, outputs equal at $compared clock edges"
  return 0
}

# A bad enable runs the cases in turn up to the first mismatch.
if [ $bad_enable -eq 1 ]; then
  for entry in "${selected[@]}"; do
    if [[ $entry == own:* ]] && [ ! -x "$out/lockstep_tb/sim" ]; then
      build_images 0 1 || exit 1
    fi
    echo "lockstep_sim: running $(case_name "$entry") ($(elapsed))"
    run_case "$entry"
    status=$?
    if [ $status -eq 1 ]; then
      echo "lockstep_sim: PASS, the late enable of $gate gives a mismatch in $(case_name "$entry") ($(elapsed))"
      exit 0
    elif [ $status -eq 2 ]; then
      echo "lockstep_sim: FAIL, $(case_name "$entry") could not be judged with the late enable of $gate ($(elapsed))"
      exit 1
    fi
  done
  echo "lockstep_sim: FAIL, the late enable of $gate gave no mismatch in ${#selected[@]} cases ($(elapsed))"
  exit 1
fi

# run the cases, jobs at a time
index=0
for entry in "${selected[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "lockstep_sim: running $(case_name "$entry") ($(elapsed))"
  ( run_case "$entry"; echo $? > "$out/logs/status_$index" ) &
  index=$((index + 1))
done
wait

passed=0
failed=0
for index in "${!selected[@]}"; do
  if [ "$(cat "$out/logs/status_$index" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "lockstep_sim: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "lockstep_sim: FAIL, outputs differ from release 1.0 ($release) or a case failed ($(elapsed))"
  exit 1
fi
echo "lockstep_sim: PASS, $passed cases equal to release 1.0 ($release) at every clock edge ($(elapsed))"
exit 0
