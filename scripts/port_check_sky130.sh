#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${1:-build/tpd}
runs_file=${2:-tb/runs.txt}
threads=${THREADS:-${NUM_THREADS:-4}}
run_timeout=${RUN_TIMEOUT:-900}
# 6.51 ns is the sky130 source's core clock (153.6 MHz). The kit's SRAM model gives read data 3 ns
# after the falling edge, so it meets the next rising edge only at periods above 6 ns.
period_ns=6.51
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
out=$build/sky130
bench=$out/bench

[[ -f $runs_file ]] || { echo "no runs file $runs_file"; exit 1; }

# SYNTHESIS
make --no-print-directory synth-sky130 BUILD="$build" NUM_THREADS="$threads"
netlist=$out/tpd.v
[[ -s $netlist ]] || { echo "no sky130 netlist $netlist"; exit 1; }

# AREA
# Areas are summed from the kit's Liberty over the netlist's instances. The SRAM has a typical
# view only, so the total is an estimate.
cell_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
python3 - "$netlist" "$cell_lib" "$sram_lib" > "$out/sky130_area.txt" <<'EOF'
import collections
import re
import sys

netlist, *libraries = sys.argv[1:]
areas = {}
for library in libraries:
    cell = None
    for line in open(library):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*area\s*:\s*([\d.eE+-]+)', line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))

counts = collections.Counter()
instance = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
for line in open(netlist):
    match = instance.match(line)
    if match and match.group(1) in areas:
        counts[match.group(1)] += 1
    elif match and match.group(1) != "module":
        sys.exit(f"cell {match.group(1)} has no area in the Liberty files")

sram_cells = sum(n for cell, n in counts.items() if cell.startswith("sky130_sram_"))
sram_area = sum(n * areas[cell] for cell, n in counts.items() if cell.startswith("sky130_sram_"))
cells = sum(counts.values()) - sram_cells
cell_area = sum(n * areas[cell] for cell, n in counts.items()) - sram_area
if cells == 0 or sram_cells == 0:
    sys.exit("no standard cells or no SRAMs in the netlist")
print("# standard cells at sky130_fd_sc_hd ss_100C_1v60, SRAMs from a typical view (estimate), areas in um2")
print(f"cells       {cells}")
print(f"cell_area   {cell_area:.1f}")
print(f"srams       {sram_cells}")
print(f"sram_area   {sram_area:.1f}")
print(f"total_area  {cell_area + sram_area:.1f}")
EOF
cat "$out/sky130_area.txt"

# SRAM MODEL
# The kit's model prints a line for every access unless VERBOSE is 0. A copy with that one
# parameter changed is written to the build folder and used in its place.
mkdir -p "$bench"
sram_model=$bench/sky130_sram_1kbyte_1rw1r_32x256_8.v
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
  "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" > "$sram_model"
grep -q 'parameter VERBOSE = 0 ;' "$sram_model" || { echo "SRAM model copy failed, VERBOSE not found"; exit 1; }

# CELL PRIMITIVES
# Verilator evaluates the kit's sequential UDPs at the clock edge without waiting for the other
# flops, so data passes through two flops on one edge. A copy of the primitives without them,
# and flops and latches of the same function in their place, are used instead.
sequential_udps='udp_dff$P udp_dff$PR udp_dff$PS udp_dff$NSR udp_dlatch$P udp_dlatch$PR udp_dlatch$lP'
primitives=$bench/primitives.v
awk -v names="$sequential_udps" '
  BEGIN { count = split(names, list, " "); for (i = 1; i <= count; i++) drop["primitive sky130_fd_sc_hd__" list[i] " ("] = 1 }
  !skip && ($0 in drop) { skip = 1; removed++ }
  !skip { print }
  skip && /^endprimitive/ { skip = 0 }
  END { if (removed != count) exit 1 }
' "$kit/sky130_fd_sc_hd/verilog/primitives.v" > "$primitives" \
  || { echo "not every sequential UDP found in the kit's primitives"; exit 1; }
cat >> "$primitives" <<'VERILOG'

module sky130_fd_sc_hd__udp_dff$P (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (output reg Q, input D, input CLK, input RESET);
  always @(posedge CLK or posedge RESET)
    if (RESET) Q <= 1'b0;
    else Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (output reg Q, input D, input CLK, input SET);
  always @(posedge CLK or posedge SET)
    if (SET) Q <= 1'b1;
    else Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$NSR (output reg Q, input SET, input RESET, input CLK_N, input D);
  always @(posedge CLK_N or posedge SET or posedge RESET)
    if (SET) Q <= 1'b1;
    else if (RESET) Q <= 1'b0;
    else Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$P (output reg Q, input D, input GATE);
  always @*
    if (GATE) Q = D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$PR (output reg Q, input D, input GATE, input RESET);
  always @*
    if (RESET) Q = 1'b0;
    else if (GATE) Q = D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$lP (output reg Q, input D, input GATE);
  always @*
    if (GATE) Q = D;
endmodule
VERILOG

# BUILD
models=(
  "$primitives"
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  "$sram_model"
)
echo "building the sky130 netlist bench in $bench"
if ! verilator --binary --timing -j "$threads" --top-module tpd_tb -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -Mdir "$bench" -o Vtpd_tb "${models[@]}" "$netlist" tb/tpd_tb.sv > "$bench/build.log" 2>&1; then
  grep -E '%Error' "$bench/build.log" | head -20 || tail -20 "$bench/build.log"
  echo "build failed, see $bench/build.log"
  exit 1
fi

# RUNS
# Runs go side by side, each in its own log, and are reported in the order of the runs file.
run_one() {
  local index=$1
  local line=$2
  local log=$bench/run$index.log
  local name case_name start status=0 seconds last reason=""
  name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
  case_name=$(echo "$line" | sed -n 's/.*+case=\([^ ]*\).*/\1/p')
  if [[ -z $case_name || ! -f tests/cases/$case_name.in.hex || ! -f tests/cases/$case_name.out.hex ]]; then
    printf '%-60s %7s  FAIL  case file missing\n' "$name" "-" > "$bench/run$index.result"
    return
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$run_timeout" "$bench/Vtpd_tb" $line +period_ns=$period_ns +verilator+rand+reset+2 > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -n 1 || true)
  if grep -q 'BENCH FAIL' "$log"; then
    reason=$(grep -m1 'BENCH FAIL' "$log")
  elif grep -q 'WARNING: Writing and reading' "$log"; then
    reason="SRAM written and read at one address in one cycle: $(grep -m1 'WARNING: Writing and reading' "$log")"
  elif grep -q -E '%(Error|Fatal)' "$log"; then
    reason=$(grep -m1 -E '%(Error|Fatal)' "$log")
  elif [[ $status -eq 124 ]]; then
    reason="timed out after $run_timeout s"
  elif [[ $status -ne 0 ]]; then
    reason="exit status $status"
  elif [[ $last != "BENCH PASS" ]]; then
    reason="last line is '$last'"
  fi
  {
    if [[ -z $reason ]]; then
      printf '%-60s %6.1fs  PASS\n' "$name" "$seconds"
    else
      printf '%-60s %6.1fs  FAIL  %s\n' "$name" "$seconds" "${reason:0:200}"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/    /' || true
  } > "$bench/run$index.result"
}

rm -f "$bench"/run*.result "$bench"/run*.log
count=0
while read -r line || [[ -n $line ]]; do
  [[ -z ${line// } || $line == \#* ]] && continue
  count=$((count + 1))
  run_one "$count" "$line" &
  while (( $(jobs -rp | wc -l) >= threads )); do
    wait -n || true
  done
done < "$runs_file"
wait

passed=0
failed=0
for index in $(seq 1 "$count"); do
  result=$bench/run$index.result
  if [[ -f $result ]]; then
    cat "$result"
  else
    printf 'run %d: no result\n' "$index"
  fi
  if [[ -f $result ]] && head -n 1 "$result" | grep -q '  PASS$'; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
