#!/usr/bin/env bash
# Checks run on every landing; prints one closing line of passed and failed steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' "$log" | sed 's/^/   /' || true
}

step function-bank  signoff run signoff/rru_bank.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-function-bank
step function-top   signoff run signoff/rru_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-function-top
step bench-self    make -f tb/bench.mk bench-selftest
step bench-extra   make -f tb/bench.mk extra BUILD=build/tb/extra OPT=-O0
step eco-patch     make eco-rtl
step four-state     make four-state
step four-state-self make four-state-selftest
step flow-bank      make ci-flow
step flow-bank-self make ci-flow-selftest
step early-bank     signoff run signoff/rru_bank.toml --early build/rru_bank/3_place.odb -j 4 --out build/ci/signoff-early-bank
step synth-top      make synth-top
step early-top      signoff run signoff/rru_top.toml --early build/rru_top/1_synth.v -j 4 --out build/ci/signoff-early-top
step floorplan-bank make check-floorplan-bank
step floorplan-self make check-floorplan-selftest
step hold-compare-self make hold-compare-selftest

if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
