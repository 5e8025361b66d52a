#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${ACCESS_BUILD:-build/access}
faults=(first_pass_read store_load_enable last_pass_write)

command -v patch > /dev/null || { echo "access fault run: patch not found"; exit 1; }
for name in "${faults[@]}"; do
  [[ -f tests/faults/$name.patch ]] || { echo "access fault run: missing tests/faults/$name.patch"; exit 1; }
done
mkdir -p "$build"
build=$(cd "$build" && pwd)

# CLEAN RTL
failed=0
status=0
tools/access_bench.sh > "$build/clean.log" 2>&1 || status=$?
if [[ $status -eq 0 ]] && [[ $(tail -n 1 "$build/clean.log") == "ACCESS BENCH PASS" ]]; then
  echo "clean: passes"
else
  echo "clean: does not pass (exit $status), see $build/clean.log"
  failed=1
fi

# PATCHED COPIES
# Each fault runs on a copy of the RTL, the bench and its cases, so the repository stays clean.
for name in "${faults[@]}"; do
  copy=$build/fault-$name
  rm -rf "$copy"
  mkdir -p "$copy/tb" "$copy/tools" "$copy/tests"
  cp -r rtl "$copy/rtl"
  cp -r tb/access "$copy/tb/access"
  cp -r tests/cases "$copy/tests/cases"
  cp tools/access_bench.sh "$copy/tools/access_bench.sh"

  if ! patch -p1 -d "$copy" --batch --forward --silent < "tests/faults/$name.patch"; then
    echo "$name: patch does not apply"
    failed=1
    continue
  fi
  if diff -rq rtl "$copy/rtl" > /dev/null; then
    echo "$name: patch left the RTL unchanged"
    failed=1
    continue
  fi

  status=0
  ACCESS_BUILD=$copy/build "$copy/tools/access_bench.sh" > "$copy.log" 2>&1 || status=$?
  caught=$(grep -E '^ACCESS BENCH FAIL case ' "$copy.log" || true)
  if [[ $status -ne 0 && -n $caught ]]; then
    echo "$name: caught"
    sed 's/^/  /' <<< "$caught"
  else
    echo "$name: not caught (exit $status), see $copy.log"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "ACCESS FAULTS FAIL"
  exit 1
fi
echo "ACCESS FAULTS PASS"
