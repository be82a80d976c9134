#!/usr/bin/env bash
# the project's test command: function checks, the flow through placement and its checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL"
  fi
}

signoff_step() {
  local out=$1
  shift
  signoff run signoff/pleat_umq.toml "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$out.log"
  [ $status -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$out.log"
}

mkdir -p build/signoff
step function signoff_step build/signoff/ci_function --only lock,design,bench,coverage,mutants -j 8
step flow make ci-flow
step equivalence make equivalence
step early signoff_step build/signoff/ci_early --early build/flow/results/asap7/pleat_umq/base/3_place.def

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
