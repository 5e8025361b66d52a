#!/usr/bin/env bash
# Proves the search's merge (rtl/tpd_top4.sv) against release 1.2's: the first stage's lists of one entry equal
# release 1.2's for every input and come out sorted, and the merge of sorted lists equals release 1.2's for the
# four lists of RM32 (about 20 s) and, with --all, the eight lists of RM64 (about 30 min). Together these give
# the search release 1.2's function, since the second stage merges only the first stage's lists.
# MERGE=FILE proves another merge in place of rtl/tpd_top4.sv.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
merge=$(realpath "${MERGE:-rtl/tpd_top4.sv}")
work=${PROVE_DIR:-build/prove_top4}
mkdir -p "$work"
export TMPDIR=/tmp

runs=("top4_first_stage_miter" "top4_sorted_miter -G LISTS=4")
if [[ "${1:-}" == "--all" ]]; then
  runs+=("top4_sorted_miter -G LISTS=8")
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d ' =-' | sed 's/GLISTS/_/')
  log=$work/$name.log
  if ! yosys -q -l "$log.yosys" -p "
      read_slang rtl/tpd_pkg.sv tests/formal/tpd_top4_r12.sv $merge tests/formal/top4_miters.sv --top $run
      proc; flatten; opt -fast; techmap; opt -fast; aigmap; opt_clean
      write_aiger -zinit -symbols $work/$name.aig" > /dev/null 2>&1; then
    echo "FAIL  $run: the miter did not build ($log.yosys)"
    failed=1
    continue
  fi
  yosys-abc -c "read $work/$name.aig; print_stats; iprove" > "$log" 2>&1
  if grep -q "UNSATISFIABLE" "$log" && ! grep -q -i "SATISFIABLE" <(grep -v "UNSATISFIABLE" "$log"); then
    echo "pass  $run ($(grep -o 'Time = *[0-9.]* sec' "$log" | tail -1))"
  elif grep -q "SATISFIABLE" "$log"; then
    echo "FAIL  $run: a counterexample exists ($log)"
    failed=1
  else
    echo "FAIL  $run: no verdict ($log)"
    failed=1
  fi
done
if [[ $failed -ne 0 ]]; then
  echo "TOP4 PROOF FAIL"
  exit 1
fi
echo "TOP4 PROOF PASS"
