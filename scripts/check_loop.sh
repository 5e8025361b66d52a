#!/usr/bin/env bash
set -euo pipefail
shopt -s nullglob

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/loop
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

rtl=(rtl/tpd_pkg.sv)
for file in rtl/*.sv rtl/ihp/*.sv; do
  [[ $file == rtl/tpd_pkg.sv ]] || rtl+=("$file")
done
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

mkdir -p "$build"
if ! verilator --binary --timing -j 4 --top-module tpd_loop_tb -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps +define+FUNCTIONAL -Mdir "$build" -o Vtpd_loop_tb \
    tb/loop/tpd_loop_tb.sv "${rtl[@]}" "${models[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20 || tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

status=0
timeout 300 "$build/Vtpd_loop_tb" "$@" +period_ns=5.918 > "$build/run.log" 2>&1 || status=$?
grep -v -E '^- ' "$build/run.log"
last=$(grep -v -E '^- |^\s*$' "$build/run.log" | tail -n 1 || true)
if [[ $status -ne 0 || $last != "LOOP PASS" ]] || grep -q -E 'LOOP FAIL|%(Error|Fatal)' "$build/run.log"; then
  echo "group loop check failed"
  exit 1
fi
