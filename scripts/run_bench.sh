#!/usr/bin/env bash
set -euo pipefail
shopt -s nullglob

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# one line of plusargs a run
runs_file=${1:-tb/runs.txt}
period_ns=5.918
build=build/bench
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

[[ -f $runs_file ]] || { echo "no runs file $runs_file"; exit 1; }

# BUILD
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
echo "building the bench in $build"
if ! verilator --binary --timing -j 4 --top-module tpd_tb -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps +define+FUNCTIONAL -Mdir "$build" -o Vtpd_tb \
    tb/tpd_tb.sv "${rtl[@]}" "${models[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20 || tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# RUNS
passed=0
failed=0
index=0
while read -r line || [[ -n $line ]]; do
  [[ -z ${line// } || $line == \#* ]] && continue
  index=$((index + 1))
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  log="$build/run$index.log"

  case_name=$(echo "$line" | sed -n 's/.*+case=\([^ ]*\).*/\1/p')
  if [[ -z $case_name || ! -f tests/cases/$case_name.in.hex || ! -f tests/cases/$case_name.out.hex ]]; then
    printf '%-60s %7s  FAIL  case file missing\n' "$name" "-"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  timeout 300 "$build/Vtpd_tb" $line +period_ns=$period_ns > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator's own closing lines and FIGURE lines come after the verdict
  last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -n 1 || true)
  reason=""
  if grep -q 'BENCH FAIL' "$log"; then
    reason=$(grep -m1 'BENCH FAIL' "$log")
  elif grep -q -E '%(Error|Fatal)' "$log"; then
    reason=$(grep -m1 -E '%(Error|Fatal)' "$log")
  elif [[ $status -ne 0 ]]; then
    reason="exit status $status"
  elif [[ $last != "BENCH PASS" ]]; then
    reason="last line is '$last'"
  fi

  if [[ -z $reason ]]; then
    passed=$((passed + 1))
    printf '%-60s %6.1fs  PASS\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-60s %6.1fs  FAIL  %s\n' "$name" "$seconds" "${reason:0:200}"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
done < "$runs_file"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
