#!/usr/bin/env bash
# make signoff: every level of both revisions to GDS, the sign-off of each and
# our own checks. Work that needs nothing from the other branch runs beside it:
# the ECO bank and the bank's sign-offs while the base top is built, the base
# top's own checks while the ECO top is built, and the two tops' sign-offs. Each step's
# output goes to build/logs/signoff/STEP.log; its verdict lines are printed when
# it ends, and the run ends with one line naming every step that failed.
set -uo pipefail
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
# Sign-off runs under the release bars (an open item fails, and an extra bench
# counts for nothing), and so compare their figures with runs/signoff.csv;
# BARS= runs them without.
BARS=${BARS---release}
logs=build/logs/signoff
rm -rf "$logs"
mkdir -p "$logs"

# step NAME COMMAND: run it, print its verdict lines, record a failure
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $* (started $(date -u +%H:%M))"
  if eval "$@" > "$logs/$name.log" 2>&1; then
    echo "== $name: pass ($(( (SECONDS - start) / 60 )) min)"
  else
    echo "== $name: FAIL ($(( (SECONDS - start) / 60 )) min), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/   | /'
    echo "$name" >> "$logs/failed"
  fi
  grep -E '^SIGNOFF |^(SCAN SHIFT|FOUR_STATE|FLAT_STA|HOLD_COMPARE) |^check_|^ir_sum:|^eco-checks:' "$logs/$name.log" | sed "s/^/   $name: /" || true
}

failed() { [ -s "$logs/failed" ] && grep -qx "$1" "$logs/failed"; }

finish() {
  if [ -s "$logs/failed" ]; then
    echo "signoff: failed: $(paste -sd, "$logs/failed")"
    exit 1
  fi
  echo "signoff: every step passed"
  exit 0
}

# 1. the bank, then its views from the final database
step final-bank "$MAKE final-bank"
failed final-bank && finish
step abstract-bank "$MAKE abstract-bank"
failed abstract-bank && finish

# 2. the base top; beside it, the ECO bank and the bank's sign-offs
bank_branch() {
  step eco-bank "$MAKE eco-bank build/eco/rru_bank/rru_bank.json"
  step signoff-bank "$SIGNOFF run signoff/rru_bank.toml $BARS"
  failed eco-bank || step signoff-bank-eco "$SIGNOFF run signoff/rru_bank_eco.toml $BARS"
  step scan-shift-bank "$MAKE scan-shift-bank"
}
bank_branch &
bank_pid=$!
step final-top "$MAKE final-top feed-points"
wait $bank_pid
failed final-top && finish

# 3. the ECO top beside the base's own checks that read no sign-off report;
# then both tops' sign-offs side by side; then flat timing and the IR sums,
# and the ECO revision's own checks, which share work folders with the base's.
# The ECO top's router runs beside no sign-off: in run clean-2, at 14 threads
# beside the base top's sign-off, the kernel ended it for want of memory
# (runs/clean_rebuild.rst).
eco_built() { ! failed eco-bank && ! failed eco-top; }
eco_top_step() {
  failed eco-bank && return
  step eco-top "$MAKE eco-top build/eco/rru_top/rru_top.json"
}
eco_top_step &
eco_pid=$!
step scan-shift-top "$MAKE scan-shift-top"
step hold-compare "$MAKE hold-compare"
step four-state "$MAKE four-state NETLISTS='build/rru_top/6_final.v build/rru_bank/6_final.v'"
step check-boundary "$MAKE check-boundary"
step check-vt "$MAKE check-vt"
step check-floorplan "$MAKE check-floorplan-final"
wait $eco_pid

step signoff-top "$SIGNOFF run signoff/rru_top.toml $BARS" &
base_pid=$!
if eco_built; then
  step signoff-top-eco "$SIGNOFF run signoff/rru_top_eco.toml $BARS"
fi
wait $base_pid
step flat-sta "$MAKE flat-sta"
step ir-sum "$MAKE ir-sum"

# 4. the own checks of the ECO revision
if eco_built; then
  step eco-checks "$MAKE eco-checks"
else
  echo "eco-checks" >> "$logs/failed"
  echo "== eco-checks: not run, the ECO revision was not built"
fi
finish
