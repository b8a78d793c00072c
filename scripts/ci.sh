#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named check and count its outcome
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 40 "$log"
  fi
}

mkdir -p build/ci

check model python3 -m unittest discover -s model -p 'test_*.py' -v
check signoff-top signoff run signoff/rsp_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/rsp_top
check signoff-bank signoff run signoff/rsp_bank.toml --only lock,design --out build/signoff-ci/rsp_bank
check place-bank make ci-bank
check equiv-bank make equiv-bank
check floorplan-bank make check-floorplan-bank
check spare-bank make spare-report-bank
check spare-bad make spare-report-bad
check early-bank make early-bank
check abstract-bank make abstract-bank
check early-top make early-top
check reset-skew make reset-skew
check reset-skew-bad make reset-skew-bad

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
