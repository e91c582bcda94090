#!/usr/bin/env bash
# Scan shift simulation on the stitched netlist

set -u

usage() {
  echo "usage: scripts/scan_shift_sim.sh [--odb FILE] [--chains FILE] [--expect-fail]"
  echo "  --odb FILE      stitched database (default build/flow/detail.odb)"
  echo "  --chains FILE   chain report of that database (default build/flow/reports/scan_chains.txt)"
  echo "  --expect-fail   run the known bad inputs and pass only if each one fails"
}

odb=build/flow/detail.odb
chains=build/flow/reports/scan_chains.txt
expect_fail=0

while [ $# -gt 0 ]; do
  case "$1" in
    --odb)         odb=$2; shift 2 ;;
    --chains)      chains=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    -h|--help)     usage; exit 0 ;;
    *)             usage; exit 2 ;;
  esac
done

cd "$(dirname "$0")/.." || exit 2

# check tools, inputs and kit views
for tool in openroad yosys verilator make timeout awk; do
  if ! command -v "$tool" >/dev/null; then
    echo "scan_shift_sim: FAIL, $tool not found"
    exit 2
  fi
done

kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro_libs=()
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
    RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  macro_libs+=("$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
for file in "$odb" "$chains" "$cell_lib" "${macro_libs[@]}" tests/scan/write_netlist.tcl \
    tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.v tests/cases/scan_broken_chain.tcl; do
  if [ ! -f "$file" ]; then
    echo "scan_shift_sim: FAIL, $file not found (is PDK_ROOT set?)"
    exit 2
  fi
done

out=build/ownsims/scan
mkdir -p "$out"
export TMPDIR=/tmp

# take a copy, because the flow rewrites its database
cp "$odb" "$out/detail.odb" && cp "$chains" "$out/scan_chains.txt" || {
  echo "scan_shift_sim: FAIL, cannot copy $odb and $chains"
  exit 2
}
echo "scan_shift_sim: copied $odb ($(date -r "$odb" '+%F %T')) and $chains"

# read the expected lengths from the chain report
# Each header's length must equal the number of flops listed under it.
if ! awk -v out="$out/lengths.hex" '
    BEGIN { count = 0 }
    /^#/ { next }
    /^chain / {
      if ($2 != count) { print "scan_shift_sim: chain " $2 " out of order"; bad = 1 }
      length_of[count] = $4; chain_line[count] = $0; current = count; count++; next
    }
    /^  / { listed[current]++; next }
    NF > 0 { print "scan_shift_sim: unparsed line in chain report: " $0; bad = 1 }
    END {
      if (count != 16) { print "scan_shift_sim: " count " chains in the report, not 16"; bad = 1 }
      for (chain = 0; chain < count; chain++) {
        if (listed[chain] != length_of[chain]) {
          print "scan_shift_sim: chain " chain " lists " listed[chain] " flops under length " length_of[chain]; bad = 1
        }
        printf "%x\n", length_of[chain] > out
        total += length_of[chain]
      }
      print total > (out ".total")
      exit bad
    }' "$out/scan_chains.txt"; then
  echo "scan_shift_sim: FAIL, chain report $chains is not usable"
  exit 2
fi
chained=$(cat "$out/lengths.hex.total")
echo "scan_shift_sim: $chained flops in 16 chains in the report"

# build cell models from Liberty, with the SRAMs as empty boxes
echo "scan_shift_sim: building cell models from $(basename "$cell_lib")"
if ! yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $cell_lib; read_liberty -lib ${macro_libs[*]};
    write_verilog -noattr $out/cells.v; write_verilog -noattr -blackboxes $out/macros.v" >/dev/null 2>&1; then
  tail -5 "$out/cells.log"
  echo "scan_shift_sim: FAIL, yosys could not write the cell models"
  exit 2
fi

# write, build and run one netlist
# Prints one line per chain and returns 0 only if every chain passes.
run_case() {
  local tag=$1
  local eco=$2
  local netlist=$out/$tag.v
  local log=$out/$tag.log

  echo "scan_shift_sim: writing netlist $netlist${eco:+ with $eco}"
  if ! SCAN_ODB=$out/detail.odb SCAN_NETLIST=$netlist SCAN_ECO=$eco \
      openroad -no_splash -no_init -threads 4 -exit tests/scan/write_netlist.tcl >"$out/$tag.netlist.log" 2>&1 \
      || ! grep -q "^write_netlist: wrote" "$out/$tag.netlist.log"; then
    tail -5 "$out/$tag.netlist.log"
    echo "scan_shift_sim: FAIL, no netlist from $out/detail.odb"
    return 2
  fi
  grep "^scan_broken_chain:" "$out/$tag.netlist.log"

  # every scan flop of the netlist must be in a chain
  local flops
  flops=$(grep -c "^ *sg13g2_sdfrbpq_[0-9]* " "$netlist")
  echo "scan_shift_sim: $flops scan flops in the netlist"
  if [ "$flops" -ne "$chained" ]; then
    echo "scan_shift_sim: $tag FAIL, $flops scan flops in the netlist but $chained in the chain report"
    return 1
  fi

  echo "scan_shift_sim: verilating $tag (about two minutes)"
  local start=$SECONDS
  if ! timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module scan_shift_tb -Mdir "$out/obj_$tag" -o scan_shift_tb \
      tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.v "$out/cells.v" "$out/macros.v" "$netlist" \
      >"$out/$tag.verilate.log" 2>&1; then
    grep "%Error" "$out/$tag.verilate.log" | head -10
    echo "scan_shift_sim: FAIL, verilator could not build $tag"
    return 2
  fi
  echo "scan_shift_sim: built in $((SECONDS - start)) s, running"

  timeout 300 "$out/obj_$tag/scan_shift_tb" +lengths="$out/lengths.hex" >"$log" 2>&1
  local status=$?
  grep "^scan_shift_tb:" "$log" | grep -v " RESULT "
  local reported
  reported=$(grep -c "^scan_shift_tb: chain " "$log")
  if [ $status -ne 0 ]; then
    echo "scan_shift_sim: $tag FAIL, simulator exit status $status (log $log)"
    return 1
  elif [ "$reported" -ne 16 ]; then
    echo "scan_shift_sim: $tag FAIL, $reported of 16 chain lines in $log"
    return 1
  elif grep -q "^scan_shift_tb: RESULT PASS$" "$log"; then
    echo "scan_shift_sim: $tag PASS"
    return 0
  elif grep -q "^scan_shift_tb: RESULT FAIL" "$log"; then
    echo "scan_shift_sim: $tag FAIL"
    return 1
  fi
  echo "scan_shift_sim: $tag FAIL, no result line in $log"
  return 1
}

if [ $expect_fail -eq 0 ]; then
  run_case parsley_uba ""
  if [ $? -eq 0 ]; then
    echo "scan_shift_sim: PASS, every chain shifts the pattern with its own length"
    exit 0
  fi
  echo "scan_shift_sim: FAIL"
  exit 1
fi

# each bad input must fail
echo "scan_shift_sim: expecting a miss from tests/cases/scan_broken_chain.tcl"
run_case broken tests/cases/scan_broken_chain.tcl
status=$?
if [ $status -eq 1 ] && grep -q "^scan_shift_tb: chain  7 .*FAIL$" "$out/broken.log" \
    && [ "$(grep -c "^scan_shift_tb: chain .*PASS$" "$out/broken.log")" -eq 15 ]; then
  echo "scan_shift_sim: PASS, every bad input failed as expected"
  exit 0
fi
echo "scan_shift_sim: FAIL, the cut chain was not caught"
exit 1
