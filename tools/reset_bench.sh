#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${RESET_BUILD:-build/reset-bench}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# INPUTS
command -v poppy > /dev/null || { echo "reset bench: poppy not found"; exit 1; }
command -v timeout > /dev/null || { echo "reset bench: timeout not found"; exit 1; }
inputs=(
  tb/reset/tpd_reset_tb.sv
  rtl/tpd_pkg.sv
  rtl/tpd.sv
  rtl/tpd_dispatch.sv
  rtl/tpd_packer.sv
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${inputs[@]}"; do
  [[ -f $file ]] || { echo "reset bench: missing $file"; exit 1; }
done

mkdir -p "$build"

{
  echo "--timescale 1ns/1ps"
  echo "+define+FUNCTIONAL"
  echo "tb/reset/tpd_reset_tb.sv"
  echo rtl/tpd_pkg.sv
  for file in rtl/*.sv rtl/ihp/*.sv; do
    [[ $file == rtl/tpd_pkg.sv ]] || echo "$file"
  done
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
} > "$build/files.f"

# RUN
threads=$(( ${NUM_THREADS:-4} < 4 ? ${NUM_THREADS:-4} : 4 ))
log=$build/reset.log
status=0
start=$SECONDS
timeout 600 poppy sim -f "$build/files.f" --top tpd_reset_tb --seed 1 --threads "$threads" --build-threads "$threads" \
  > "$log" 2>&1 || status=$?
grep -E '^(held output|after reset|moving output|test mode)|RESET BENCH|%Error|[Ee]rror' "$log" | head -40 || true
echo "reset bench: exit $status, $((SECONDS - start)) s"

if [[ $status -ne 0 ]] || ! grep -q '^RESET BENCH PASS$' "$log" || grep -q 'RESET BENCH FAIL' "$log"; then
  echo "reset bench failed, see $log"
  echo "RESET BENCH FAIL"
  exit 1
fi
echo "RESET BENCH PASS"
