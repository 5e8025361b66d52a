#!/usr/bin/env bash
set -euo pipefail
shopt -s nullglob

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/xprop
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# --early checks from the first cycle, before the reset has acted, and must fail
check_from=0
case ${1:-} in
  "") ;;
  --early) check_from=1 ;;
  *) echo "usage: $0 [--early]"; exit 2 ;;
esac


mkdir -p "$build"

{
  echo "--timescale 1ns/1ps"
  echo "+define+FUNCTIONAL"
  echo "tb/xprop/tpd_xprop_tb.sv"
  echo "rtl/tpd_pkg.sv"
  for file in rtl/*.sv rtl/ihp/*.sv; do
    [[ $file == rtl/tpd_pkg.sv ]] || echo "$file"
  done
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
} > "$build/files.f"

status=0
timeout 600 poppy sim -f "$build/files.f" --top tpd_xprop_tb --seed 1 --threads 4 --build-threads 4 \
  +check_from=$check_from > "$build/run.log" 2>&1 || status=$?
grep -E 'XPROP|%Error|error' "$build/run.log" | head -20 || true
if [[ $status -ne 0 ]] || ! grep -q 'XPROP PASS' "$build/run.log" || grep -q 'XPROP FAIL' "$build/run.log"; then
  echo "four-state check failed (exit $status), see $build/run.log"
  exit 1
fi
echo "four-state check passed"
