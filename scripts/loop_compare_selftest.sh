#!/usr/bin/env bash
# The comparison must fail when the original loop ignores the all-ones check
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/loop_compare_selftest
mkdir -p "$out"
sed 's/assign done = landed && (&merged_row);/assign done = landed;/' rtl/original/rru_bank_loop.sv > "$out/rru_bank_loop_bad.sv"
if cmp -s rtl/original/rru_bank_loop.sv "$out/rru_bank_loop_bad.sv"; then
  echo "selftest: the bad loop could not be made"
  exit 1
fi

if OUT=$out RUNS=loop ORIGINAL=$out/rru_bank_loop_bad.sv scripts/loop_compare.sh; then
  echo "selftest: FAIL, the comparison passed on a bad loop"
  exit 1
fi
echo "selftest: pass, the comparison failed on a bad loop as it must"
