#!/usr/bin/env bash
# The bench on bad RTL copies: the credit check on a late copy that the design drops, with its
# credits back in time and late, and the extra runs on two faults that the sign-off list passes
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
      return 1
    fi
  done
  if ! make --no-print-directory -s -f tb/bench.mk build BUILD="$out/$name/bench" RTL_DIR="$out/$name" OPT=-O0 \
       > "$out/$name.build.log" 2>&1; then
    echo "selftest: FAIL, the bench does not build on $name"
    return 1
  fi
}

# builds side by side
names=(stale late_credit complete_without_ready valid_not_reset)
build stale late_copy_stale &
build late_credit late_copy_stale drop_credit_late &
build complete_without_ready apb_complete_without_ready &
build valid_not_reset dispatch_valid_not_reset &
for name in "${names[@]}"; do
  wait -n || exit 1
done

run_drops() {
  local name=$1
  "$out/$name/bench/obj/Vrru_tb" +test=drops +seed=1 +period_ns=1.111 > "$out/$name.log" 2>&1 || true
}

# extra runs of tb/bench.mk on a copy
run_extra() {
  local name=$1
  shift
  make --no-print-directory -s -f tb/bench.mk extra BUILD="$out/$name/bench" RTL_DIR="$out/$name" OPT=-O0 "$@" \
    > "$out/$name.log" 2>&1 || true
}

# The late copy is judged stale and its credits come back as for any drop, so the bench passes
# and sees the copy dropped.
run_drops stale
if grep -v '^- ' "$out/stale.log" | tail -1 | grep -q '^BENCH PASS$' && grep -q '^drops: late copy dropped$' "$out/stale.log"; then
  echo "selftest: pass, late copy dropped and its credits checked"
else
  echo "selftest: FAIL, drops on a design that drops the late copy: $(grep -E '^BENCH' "$out/stale.log" | tail -1)"
  status=1
fi

# As above, with every drop credit four cycles late: the check must fail when the copy is dropped.
run_drops late_credit
if grep -q '^BENCH FAIL rsp_tready low in cycle .* the late copy being dropped' "$out/late_credit.log"; then
  echo "selftest: pass, $(grep '^BENCH FAIL' "$out/late_credit.log")"
else
  echo "selftest: FAIL, drops on late drop credits: $(grep -E '^BENCH' "$out/late_credit.log" | tail -1)"
  status=1
fi

# The APB side clears its access state in every access-phase cycle. With the core clock near
# the APB's rate every slow apb run must fail.
run_extra complete_without_ready STARTS=
failures=$(grep -c '^apb seed [0-9]* at .* BENCH FAIL' "$out/complete_without_ready.log" || true)
if ((failures == 4)); then
  echo "selftest: pass, apb at the slow core clock fails on all 4 seeds with an access that completes without ready"
  grep '^apb seed' "$out/complete_without_ready.log" | sed 's/^/  /'
else
  echo "selftest: FAIL, apb at the slow core clock failed on $failures of 4 seeds with an access that completes without ready"
  status=1
fi

# The dispatch valids keep their power-up value through reset, and a bank takes it as a beat
# when its reset releases. Some of the random starts must fail.
run_extra valid_not_reset SLOW_RUNS=
failures=$(grep -c '^apb start [0-9]* *BENCH FAIL' "$out/valid_not_reset.log" || true)
if ((failures > 0)); then
  echo "selftest: pass, apb fails from $failures of 32 random starts with the dispatch valids not reset"
  grep '^apb start [0-9]* *BENCH FAIL' "$out/valid_not_reset.log" | sed 's/^/  /'
else
  echo "selftest: FAIL, apb passes from every random start with the dispatch valids not reset"
  status=1
fi

exit $status
