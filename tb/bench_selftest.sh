#!/usr/bin/env bash
# The credit check on a late copy that the design drops, with its credits back in time and late
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb/selftest
rm -rf "$out"
mkdir -p "$out"
status=0

# RTL copy with the patches of tests/cases applied, built without optimization
build() {
  local name=$1
  shift
  cp -r rtl "$out/$name"
  for patch in "$@"; do
    if ! patch -s -d "$out/$name" -p1 < "tests/cases/$patch.patch"; then
      echo "selftest: FAIL, $patch does not apply to the RTL"
      exit 1
    fi
  done
  if ! make --no-print-directory -s -f tb/bench.mk build BUILD="$out/$name/bench" RTL_DIR="$out/$name" OPT=-O0; then
    echo "selftest: FAIL, the bench does not build on $name"
    exit 1
  fi
}

run_drops() {
  local name=$1
  "$out/$name/bench/obj/Vrru_tb" +test=drops +seed=1 +period_ns=1.111 > "$out/$name.log" 2>&1 || true
}

# The late copy is judged stale and its credits come back as for any drop, so the bench passes
# and sees the copy dropped.
build stale late_copy_stale
run_drops stale
if grep -v '^- ' "$out/stale.log" | tail -1 | grep -q '^BENCH PASS$' && grep -q '^drops: late copy dropped$' "$out/stale.log"; then
  echo "selftest: pass, late copy dropped and its credits checked"
else
  echo "selftest: FAIL, drops on a design that drops the late copy: $(grep -E '^BENCH' "$out/stale.log" | tail -1)"
  status=1
fi

# As above, with every drop credit four cycles late: the check must fail when the copy is dropped.
build late_credit late_copy_stale drop_credit_late
run_drops late_credit
if grep -q '^BENCH FAIL rsp_tready low in cycle .* the late copy being dropped' "$out/late_credit.log"; then
  echo "selftest: pass, $(grep '^BENCH FAIL' "$out/late_credit.log")"
else
  echo "selftest: FAIL, drops on late drop credits: $(grep -E '^BENCH' "$out/late_credit.log" | tail -1)"
  status=1
fi

exit $status
