#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage="usage: $0 PATCH TOP [WALL_SECONDS [JOB_LINE..]]"
patch_file=${1:?$usage}
top=${2:?$usage}
wall=${3:-1800}
shift $(( $# < 3 ? $# : 3 ))
extra_keys=("$@")
[[ -f $patch_file ]] || { echo "no patch $patch_file"; exit 2; }

name=$(basename "$patch_file" .patch)_$top
work=build/mutants/equivalence/$name
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
# EQUIV_WRAPPER names a file of tb/ whose module encloses RTL modules, for a proof at its ports
wrapper=${EQUIV_WRAPPER:-}

rm -rf "$work"
mkdir -p "$work/inputs" "$work/mutant"

# MUTANT SOURCES
cp -r rtl "$work/mutant/rtl"
if ! patch -s -p1 -d "$work/mutant" < "$patch_file"; then
  echo "equivalence of $name failed: the patch does not apply"
  exit 1
fi
if diff -rq rtl "$work/mutant/rtl" > /dev/null; then
  echo "equivalence of $name failed: the patch changes nothing"
  exit 1
fi

# GOLDEN AND MUTANT
# The RTL is the golden, in word cells. The mutant is bit-blasted before any optimisation, so that
# synthesis can't remove the change. Without --keep-power-up the blast takes a constant register without
# a reset for a constant, although behind a gated clock it keeps its power-up value, and the clean RTL
# then already differs from the reference.
if ! gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --threads 4 --findings "$work/inputs/golden.findings" \
    -o "$work/inputs/golden.v" "${files[@]}" $wrapper > "$work/golden.log" 2>&1; then
  tail -5 "$work/golden.log"
  echo "equivalence of $name failed: no reference"
  exit 1
fi
if ! gatesyn --top "$top" --lib "$cells" --lib "$sram" --threads 4 --registers keep --same-polarity --keep-power-up --stop-after blast \
    --dump "blast=$work/inputs/mutant.gates.v" -o "$work/mutant/unused.v" \
    "${files[@]/#/$work/mutant/}" $wrapper > "$work/mutant.log" 2>&1; then
  tail -5 "$work/mutant.log"
  echo "equivalence of $name failed: the mutant does not build"
  exit 1
fi

# JOB
# Functional mode: test_mode and scan_en are held low where the module has them, as the interface
# specification requires. Every run starts with eight cycles of reset, after which rst_n is free again.
constants=$(grep -oE '^  input (test_mode|scan_en);' "$work/inputs/golden.v" | awk '{sub(";", "", $2); printf "%s%s: 0", sep, $2; sep=", "}')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/golden.v', 'inputs/golden.v.boxes']
  - ['inputs/mutant.gates.v', 'inputs/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: reset
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 8
constants: {$constants}
coarse_cells: true
fine_cells: both
budget_wall_s: $wall
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
JOB
for key in "${extra_keys[@]}"; do
  echo "$key" >> "$work/job.yaml"
done

# RUN
# Only exit 0 is a proof. Exit 2 (no answer) fails like a difference.
status=0
(cd "$(realpath "$work")" && timeout $((wall + 300)) eqcheck --config job.yaml > run.out 2>&1) || status=$?
echo "exit $status" >> "$work/run.out"
grep -h 'Verdict\|Found difference\|diagnosis' "$work/run.out" || true
if [[ $status -ne 0 ]]; then
  echo "equivalence of $name failed (exit $status), see $work/run.out"
  exit 1
fi
echo "equivalence of $name passed"
