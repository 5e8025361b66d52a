#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/scan
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# --wrong-length tells the testbench every chain is one flop longer than traced, and must fail
usage="usage: $0 NETLIST [--wrong-length]"
netlist=${1:?$usage}
length_offset=0
case ${2:-} in
  "") ;;
  --wrong-length) length_offset=1 ;;
  *) echo "$usage"; exit 2 ;;
esac
[[ -f $netlist ]] || { echo "no netlist $netlist"; exit 1; }

mkdir -p "$build"
rm -f "$build/chains.txt"

# CHAINS
if ! python3 flow/scripts/check_scan_chains.py "$netlist" --image "$build/chains.txt" > "$build/chains.log" 2>&1; then
  cat "$build/chains.log"
  echo "scan shift failed: the chains do not trace, see $build/chains.log"
  exit 1
fi
grep -E '^chain|flops on' "$build/chains.log"

# SIMULATION
# The kit's cell models run without their specify blocks. The SRAM model is needed only to elaborate, since test
# mode holds every SRAM disabled.
{
  echo "--timescale 1ns/1ps"
  echo "tb/scan/tpd_scan_tb.sv"
  echo "$(realpath "$netlist")"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
} > "$build/files.f"

status=0
timeout 900 poppy sim -f "$build/files.f" --top tpd_scan_tb --seed 1 --threads 4 --build-threads 4 -nospecify \
  +chains="$build/chains.txt" +length_offset=$length_offset > "$build/run.log" 2>&1 || status=$?
grep -E '^chain|SCAN SHIFT|FATAL|%Error|error' "$build/run.log" | head -40 || true
if [[ $status -ne 0 ]] || ! grep -q 'SCAN SHIFT PASS' "$build/run.log" || grep -q 'SCAN SHIFT FAIL' "$build/run.log"; then
  echo "scan shift failed (exit $status), see $build/run.log"
  exit 1
fi
echo "scan shift passed"
