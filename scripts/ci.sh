#!/usr/bin/env bash
# Every check that a landing must pass, in order of cost. Each step's log is in build/ci/.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/ci
mkdir -p "$logs"
results=$logs/results.txt
: > "$results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "$name pass" >> "$results"
    printf '%-24s pass  %5d s\n' "$name" $((SECONDS - start))
  else
    echo "$name FAIL" >> "$results"
    printf '%-24s FAIL  %5d s  (%s)\n' "$name" $((SECONDS - start)) "$logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# MODEL AND CASES
step model python3 -m unittest -q model.test_model
step cases python3 model/gen_cases.py --check

# FUNCTION
# The function checks run beside the flow and print their steps when it is done.
(
  step signoff-function signoff run signoff/tpd.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff-function
  step group-loop bash scripts/check_loop.sh
  step merge-proof bash scripts/prove_top4.sh
  step access-bench make access-bench-fault NUM_THREADS=2
  step clock-gate-bench make clock-gate-bench NUM_THREADS=2
  step reset-bench make reset-bench-fault NUM_THREADS=2
) > "$logs/function-branch.txt" 2>&1 &
function_branch=$!

# LAYOUT
step flow make gds NUM_THREADS=12
wait $function_branch
cat "$logs/function-branch.txt"

step views make views NUM_THREADS=4
step views-check make check-views
step views-check-fault make check-views-fault
step views-rebuilt signoff run signoff/tpd.toml --only rebuilt --out build/ci/signoff-rebuilt
step stage-check make check-stage
step clock-check make check-clock
step reset-report make reset-report NUM_THREADS=4
step floorplan-check make check-floorplan
step signoff-early make signoff-early
step equivalence make equivalence
step equivalence-fault make equivalence-fault
step scan-shift make scan-shift

passed=$(grep -c ' pass$' "$results" || true)
failed=$(grep -c ' FAIL$' "$results" || true)
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
