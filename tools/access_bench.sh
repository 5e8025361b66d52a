#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${ACCESS_BUILD:-build/access}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cases=(workload early_stop)

# INPUTS
command -v poppy > /dev/null || { echo "access bench: poppy not found"; exit 1; }
command -v timeout > /dev/null || { echo "access bench: timeout not found"; exit 1; }
inputs=(
  tb/access/tpd_access_tb.sv
  rtl/tpd_pkg.sv
  rtl/tpd.sv
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for case_name in "${cases[@]}"; do
  inputs+=("tests/cases/$case_name.in.hex")
done
for file in "${inputs[@]}"; do
  [[ -f $file ]] || { echo "access bench: missing $file"; exit 1; }
done

mkdir -p "$build"

{
  echo "--timescale 1ns/1ps"
  echo "+define+FUNCTIONAL"
  echo "tb/access/tpd_access_tb.sv"
  echo rtl/tpd_pkg.sv
  for file in rtl/*.sv rtl/ihp/*.sv; do
    [[ $file == rtl/tpd_pkg.sv ]] || echo "$file"
  done
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
} > "$build/files.f"

# RUNS
# The simulator takes at most four threads, fewer where NUM_THREADS says so.
threads=$(( ${NUM_THREADS:-4} < 4 ? ${NUM_THREADS:-4} : 4 ))
failed=0
for case_name in "${cases[@]}"; do
  log=$build/$case_name.log
  status=0
  start=$SECONDS
  timeout 600 poppy sim -f "$build/files.f" --top tpd_access_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    +case="$case_name" > "$log" 2>&1 || status=$?
  grep -E '^engine|ACCESS BENCH|%Error|[Ee]rror' "$log" | head -20 || true
  echo "case $case_name: exit $status, $((SECONDS - start)) s"
  if [[ $status -ne 0 ]] || ! grep -q "^ACCESS BENCH PASS case $case_name\$" "$log" || grep -q 'ACCESS BENCH FAIL' "$log"; then
    echo "access bench failed in case $case_name, see $log"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "ACCESS BENCH FAIL"
  exit 1
fi
echo "ACCESS BENCH PASS"
