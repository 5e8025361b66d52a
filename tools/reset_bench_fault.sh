#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${RESET_BUILD:-build/reset-bench}
name=reset_async_handshake
expected='RESET BENCH FAIL held output cycle [0-9]+: (in_ready|out_valid) is low after E2, '

command -v patch > /dev/null || { echo "reset fault run: patch not found"; exit 1; }
[[ -f tests/faults/$name.patch ]] || { echo "reset fault run: missing tests/faults/$name.patch"; exit 1; }
[[ -x tools/reset_bench.sh ]] || { echo "reset fault run: missing tools/reset_bench.sh"; exit 1; }
mkdir -p "$build"
build=$(cd "$build" && pwd)

# CLEAN RTL
failed=0
status=0
start=$SECONDS
tools/reset_bench.sh > "$build/clean.log" 2>&1 || status=$?
if [[ $status -eq 0 ]] && [[ $(tail -n 1 "$build/clean.log") == "RESET BENCH PASS" ]]; then
  echo "clean: passes, $((SECONDS - start)) s"
else
  echo "clean: does not pass (exit $status), see $build/clean.log"
  failed=1
fi

# PATCHED COPY
# The fault runs on a copy of the RTL and the bench, so the repository stays clean.
copy=$build/fault-$name
rm -rf "$copy"
mkdir -p "$copy/tb" "$copy/tools"
cp -r rtl "$copy/rtl"
cp -r tb/reset "$copy/tb/reset"
cp tools/reset_bench.sh "$copy/tools/reset_bench.sh"

if ! patch -p1 -d "$copy" --batch --forward --silent < "tests/faults/$name.patch"; then
  echo "$name: patch does not apply"
  failed=1
elif diff -rq rtl "$copy/rtl" > /dev/null; then
  echo "$name: patch left the RTL unchanged"
  failed=1
else
  status=0
  start=$SECONDS
  RESET_BUILD=$copy/build "$copy/tools/reset_bench.sh" > "$copy.log" 2>&1 || status=$?
  caught=$(grep -E "$expected" "$copy/build/reset.log" || true)
  if [[ $status -ne 0 && -n $caught ]]; then
    echo "$name: caught, $((SECONDS - start)) s"
    sed 's/^/  /' <<< "$caught"
  else
    echo "$name: not caught (exit $status), see $copy.log"
    failed=1
  fi
fi

if [[ $failed -ne 0 ]]; then
  echo "RESET FAULTS FAIL"
  exit 1
fi
echo "RESET FAULTS PASS"
