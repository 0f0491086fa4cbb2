#!/usr/bin/env bash
# Runs every bench run on the restructured and the original bitmap loop and
# compares every output of rru_top in every cycle
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/loop_compare
mkdir -p "$out"
runs=${RUNS:-"workload latency loop drops framing stalls retire apb reset_core reset_apb reset_both random"}
original=${ORIGINAL:-rtl/original/rru_bank_loop.sv}
out=${OUT:-$out}
mkdir -p "$out"
seed=${SEED:-1}

rtl_common=(rtl/rru_pkg.sv rtl/lib/*.sv rtl/macros/*.sv)
rtl_rest=($(ls rtl/*.sv | grep -v -e rru_pkg.sv -e rru_bank_loop.sv))
bench=(tb/cells/ICGx1_ASAP7_75t_R.sv tb/rru_model.sv tb/rru_traffic.sv tb/rru_tb.sv)

build() {
  local name=$1
  local loop=$2
  local stamp
  stamp=$(cat "${rtl_common[@]}" "$loop" "${rtl_rest[@]}" "${bench[@]}" | sha256sum | cut -d' ' -f1)
  if [ -x "$out/obj_$name/Vrru_tb" ] && [ "$(cat "$out/obj_$name.sha256" 2>/dev/null)" = "$stamp" ]; then
    return
  fi
  rm -f "$out/obj_$name.sha256"
  verilator --binary --timing --top-module rru_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --build-jobs 4 \
    -Mdir "$out/obj_$name" -o Vrru_tb \
    "${rtl_common[@]}" "$loop" "${rtl_rest[@]}" "${bench[@]}" > "$out/build_$name.log" 2>&1
  echo "$stamp" > "$out/obj_$name.sha256"
}

build restructured rtl/rru_bank_loop.sv
build original "$original"

status=0
printf '%-11s %10s %10s  %s\n' run cycles verdicts result
for run in $runs; do
  for name in restructured original; do
    "$out/obj_$name/Vrru_tb" +test=$run +seed=$seed +trace +period_ns=1.111 > "$out/$run.$name.log" 2>&1 || true
    grep '^TRACE' "$out/$run.$name.log" > "$out/$run.$name.trace" || true
  done
  cycles=$(wc -l < "$out/$run.restructured.trace")
  v1=$(grep -E '^BENCH (PASS|FAIL)' "$out/$run.restructured.log" | tail -1 | awk '{print $2}' || true)
  v2=$(grep -E '^BENCH (PASS|FAIL)' "$out/$run.original.log" | tail -1 | awk '{print $2}' || true)
  if [ "$cycles" -eq 0 ]; then
    result="no trace"
    status=1
  elif cmp -s "$out/$run.restructured.trace" "$out/$run.original.trace"; then
    result="identical"
  else
    first=$(diff <(cat -n "$out/$run.restructured.trace") <(cat -n "$out/$run.original.trace") | head -2 | tail -1 | cut -c1-60 || true)
    result="DIFFER at $first"
    status=1
  fi
  printf '%-11s %10s %10s  %s\n' "$run" "$cycles" "${v1:-none}/${v2:-none}" "$result"
done
exit $status
