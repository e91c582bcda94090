#!/usr/bin/env bash
# Clock-controller pulse simulation

set -u

usage() {
  echo "usage: scripts/occ_sim.sh [--ctrl FILE] [--window NS] [--step NS] [--expect-fail]"
  echo "       scripts/occ_sim.sh --routed --odb FILE (--spef-dir DIR | --spef FILE) [--step NS] [--expect-fail]"
  echo "  --ctrl FILE     controller source to simulate (default rtl/clock_ctrl.sv)"
  echo "  --window NS     scan_en low time per capture, a multiple of 40 (default 120)"
  echo "  --step NS       step of the scan_en fall through the functional period (default 0.1)"
  echo "  --routed        simulate both controllers cut from the routed database with its delays"
  echo "  --odb FILE      routed database (default build/flow/final.odb)"
  echo "  --spef-dir DIR  parasitics as DIR/CORNER.spef"
  echo "  --spef FILE     one extraction for both corners"
  echo "  --out DIR       folder for the generated files and logs (default build/occ)"
  echo "  --expect-fail   run the known bad inputs and pass only if each one fails"
}

ctrl=rtl/clock_ctrl.sv
window=120
step=0.1
expect_fail=0
routed=0
odb=build/flow/final.odb
spef_dir=
spef=
out=build/occ

while [ $# -gt 0 ]; do
  case "$1" in
    --ctrl)        ctrl=$2; shift 2 ;;
    --window)      window=$2; shift 2 ;;
    --step)        step=$2; shift 2 ;;
    --routed)      routed=1; shift ;;
    --odb)         odb=$2; shift 2 ;;
    --spef-dir)    spef_dir=$2; shift 2 ;;
    --spef)        spef=$2; shift 2 ;;
    --out)         out=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    -h|--help)     usage; exit 0 ;;
    *)             usage; exit 2 ;;
  esac
done

# resolve the paths before moving to the checkout
odb=$(realpath -m "$odb")
out=$(realpath -m "$out")
[ -n "$spef_dir" ] && spef_dir=$(realpath -m "$spef_dir")
[ -n "$spef" ] && spef=$(realpath -m "$spef")
cd "$(dirname "$0")/.." || exit 2

# check tools and PDK models
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for tool in iverilog vvp timeout realpath; do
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
mkdir -p "$out" || exit 2

# run one compiled image for both clocks
# The words after the window are plusargs for every run. Prints one result
# line per clock and returns 0 only if both pass.
run_clocks() {
  local image=$1
  local tag=$2
  local case_window=$3
  shift 3
  local failed=0

  for clock in clk_cmp:8.695 clk_cap:12.207; do
    local name=${clock%%:*}
    local period=${clock##*:}
    local log=$out/$tag.$name.log
    echo "occ_sim: running $name at $period ns, window $case_window ns ($tag)"
    timeout 600 vvp -n "$image" +name="$name" +period="$period" +window="$case_window" +step="$step" "$@" \
      >"$log" 2>&1
    local status=$?
    grep "^occ_tb:" "$log" | grep -v " RESULT "
    if grep -q "SDF ERROR\|SDF WARNING" "$log"; then
      grep "SDF ERROR\|SDF WARNING" "$log" | head -5
      echo "occ_sim: $name FAIL, the SDF was not read cleanly (log $log)"
      failed=1
    elif [ $status -ne 0 ]; then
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

# compile and run one controller source at one window
run_case() {
  local source=$1
  local case_window=$2
  local tag=$3
  local image=$out/$tag.vvp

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
  run_clocks "$image" "$tag" "$case_window"
}

# cut the controllers from the routed database and simulate them at each corner
# CHANGE names a netlist change for the database before the cut. Returns 0
# on a pass, 1 on a miss and 2 when the run could not be made.
run_routed() {
  local tag=$1
  local change=${2:-}
  local cut=$out/$tag
  local failed=0
  mkdir -p "$cut" || return 2

  # check the routed inputs
  local slow_spef=$spef
  local fast_spef=$spef
  if [ -n "$spef_dir" ]; then
    slow_spef=$spef_dir/slow_1p08V_125C.spef
    fast_spef=$spef_dir/fast_1p32V_m40C.spef
  fi
  if [ -z "$slow_spef" ]; then
    echo "occ_sim: FAIL, the routed run needs --spef-dir or --spef"
    return 2
  fi
  for file in "$odb" "$slow_spef" "$fast_spef"; do
    if [ ! -f "$file" ]; then
      echo "occ_sim: FAIL, $file not found"
      return 2
    fi
  done
  if ! command -v openroad >/dev/null; then
    echo "occ_sim: FAIL, openroad not found"
    return 2
  fi

  # write the cut netlist and its delays
  echo "occ_sim: cutting the controllers from $odb"
  ODB=$odb OUT=$cut SPEF_SLOW=$slow_spef SPEF_FAST=$fast_spef CHANGE=$change FLOW_BUILD=$cut/flow TMPDIR=/tmp \
    timeout 1200 openroad -no_splash -no_init -threads 1 -exit scripts/occ_cut.tcl >"$cut/cut.log" 2>&1
  local status=$?
  grep "^occ_cut:\|^occ_change:" "$cut/cut.log"
  if [ $status -ne 0 ] || ! grep -q "^occ_cut: DONE" "$cut/cut.log"; then
    echo "occ_sim: FAIL, the cut did not finish (exit status $status, log $cut/cut.log)"
    return 2
  fi

  # copy the cell models at 1 ps precision
  # The PDK models declare a precision of 10 ps, and Icarus rounds every
  # annotated delay to it, so the copy in the build folder gets 1 ps.
  sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$cells/sg13g2_stdcell.v" >"$cut/sg13g2_stdcell.v"
  sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$cells/sg13g2_udp.v" >"$cut/sg13g2_udp.v"
  if grep -q '`timescale 1ns/10ps' "$cut/sg13g2_stdcell.v" "$cut/sg13g2_udp.v"; then
    echo "occ_sim: FAIL, the cell models kept a 10 ps precision"
    return 2
  fi

  # The slow corner takes the late delays and the fast corner the early ones.
  for corner in slow_1p08V_125C:max fast_1p32V_m40C:min; do
    local name=${corner%%:*}
    local side=${corner##*:}
    local image=$cut/$name.vvp
    echo "occ_sim: compiling the cut for $name ($side delays)"
    # Specify blocks are kept so that the SDF can reach the cell paths.
    # Icarus drops the ifnone edge paths and every timing check.
    if ! iverilog -g2012 -gspecify -ginterconnect -T"$side" -DROUTED -I"$cut" -o "$image" \
        tests/occ/occ_tb.sv "$cut/occ_cut.v" "$cut/sg13g2_udp.v" "$cut/sg13g2_stdcell.v" \
        >"$cut/$name.compile.log" 2>&1; then
      grep -v "sorry: ifnone with an edge-sensitive path\|warning: Timing checks are not supported" "$cut/$name.compile.log"
      echo "occ_sim: FAIL, the cut does not compile"
      return 2
    fi
    run_clocks "$image" "$tag.$name" "$window" +sdf="$cut/$name.sdf" || failed=1
  done

  # nets without parasitics fail the run after their figures
  if [ ! -f "$cut/unannotated.txt" ]; then
    echo "occ_sim: FAIL, $cut/unannotated.txt not written"
    return 2
  fi
  if [ -s "$cut/unannotated.txt" ]; then
    echo "occ_sim: FAIL, nets of the cut without parasitics: $(tr '\n' ' ' <"$cut/unannotated.txt")"
    failed=1
  fi
  return $failed
}

if [ $expect_fail -eq 0 ] && [ $routed -eq 1 ]; then
  run_routed routed
  status=$?
  if [ $status -eq 0 ]; then
    echo "occ_sim: PASS, both routed controllers give two full pulses per capture and none during shift at both corners"
    exit 0
  fi
  echo "occ_sim: FAIL"
  exit 1
fi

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

if [ $routed -eq 1 ]; then
  echo "occ_sim: expecting a miss from tests/cases/occ_gate_on_meta.tcl"
  run_routed gate_on_meta tests/cases/occ_gate_on_meta.tcl
  status=$?
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    if [ $status -ne 1 ] || ! grep -q "^occ_tb: MISS clk_cmp .* has 3 pulses, expected 2$" \
        "$out/gate_on_meta.$corner.clk_cmp.log"; then
      echo "occ_sim: the three-pulse netlist was not caught at $corner"
      unexpected=1
    fi
  done
else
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
fi

if [ $unexpected -eq 0 ]; then
  echo "occ_sim: PASS, every bad input failed as expected"
  exit 0
fi
echo "occ_sim: FAIL, a bad input passed"
exit 1
