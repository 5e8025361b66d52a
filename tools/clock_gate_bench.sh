#!/usr/bin/env bash
set -euo pipefail
shopt -s nullglob

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${CLOCK_GATE_BUILD:-build/clock_gate}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cases=(idle workload)

mkdir -p "$build"

{
  echo "--timescale 1ns/1ps"
  echo "+define+FUNCTIONAL"
  echo "tb/clock_gate/tpd_clock_gate_tb.sv"
  echo rtl/tpd_pkg.sv
  for file in rtl/*.sv rtl/ihp/*.sv; do
    [[ $file == rtl/tpd_pkg.sv ]] || echo "$file"
  done
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
} > "$build/files.f"

# The simulator takes at most four threads, fewer where NUM_THREADS says so.
threads=$(( ${NUM_THREADS:-4} < 4 ? ${NUM_THREADS:-4} : 4 ))

failed=0
for case_name in "${cases[@]}"; do
  log=$build/$case_name.log
  status=0
  timeout 900 poppy sim -f "$build/files.f" --top tpd_clock_gate_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    +case="$case_name" > "$log" 2>&1 || status=$?
  grep -E '^engine|^scan shift|CLOCK GATE|%Error|error' "$log" | head -20 || true
  if [[ $status -ne 0 ]] || ! grep -q 'CLOCK GATE PASS' "$log" || grep -q 'CLOCK GATE FAIL' "$log"; then
    echo "clock gate bench failed in case $case_name (exit $status), see $log"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  exit 1
fi
echo "clock gate bench passed"
