#!/usr/bin/env bash
# Error-seen check of the ECO revision: usage RTL_DIR CELL_MODEL OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: $0 RTL_DIR CELL_MODEL OUT_DIR" >&2
  exit 2
fi
export ECO_FORMAL_RTL=$1
export ECO_FORMAL_CELL=$2
out=$3

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)
failed=()
traces=()

# one sby run, with its result, time and the first failed property
run() {
  local name=$1 file=$2 task=$3 what=$4
  sby -f "$file" -d "$out/$name" ${task:+"$task"} > "$out/$name.log" 2>&1
  local result seconds
  read -r result _ seconds < "$out/$name/status" 2>/dev/null || result=ERROR
  printf '%-11s %-7s %4s s  %s\n' "$name" "$result" "${seconds:-?}" "$what"
  if [ "$result" != PASS ]; then
    failed+=("$name")
    local property trace
    property=$(grep -m1 -oE '(failed assertion|unreached cover statement) .*' "$out/$name.log")
    trace=$(grep -m1 -oE 'counterexample trace: [^ ]+' "$out/$name.log" | sed 's/^counterexample trace: //')
    [ -n "$property" ] && echo "            $property"
    [ -n "$trace" ] && traces+=("$name:$trace")
  fi
}

run framing formal/framing.sby "" "response framing at every bank's pins, rru_top, abc pdr"
run proof formal/error_seen.sby proof "done and error_seen never both 1, rru_bank, abc pdr"
run witness formal/error_seen.sby witness "completions and an error-seen read reached, rru_bank, smtbmc depth 12"

# counterexamples, as bank pin events
for entry in "${traces[@]}"; do
  name=${entry%%:*}
  trace=${entry#*:}
  bank=$(grep -m1 -oE 'failed assertion rru_top\.\\?u_bank[0-3]' "$out/$name.log" | grep -oE 'u_bank[0-3]')
  echo "counterexample of $name ($trace)"
  python3 formal/trace_summary.py "$trace" ${bank:+--bank "$bank"} | sed 's/^/  /'
done

elapsed=$(( $(date +%s) - start ))
if [ ${#failed[@]} -eq 0 ]; then
  echo "ECO_FORMAL PASS error_seen is never 1 when done is 1 in rru_bank of $ECO_FORMAL_RTL, unbounded (abc pdr), ${elapsed} s"
else
  echo "ECO_FORMAL FAIL ${failed[*]} on $ECO_FORMAL_RTL, ${elapsed} s"
  exit 1
fi
