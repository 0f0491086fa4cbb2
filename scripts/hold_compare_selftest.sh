#!/usr/bin/env bash
# hold_compare.py must pass two reports within its limit and fail, for its own
# reason, on a moved endpoint, a missing one, an unparsed line and an empty
# report. The reports are written here in OpenSTA's '-format end' layout.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/hold_compare/selftest
rm -rf "$out"
mkdir -p "$out"
status=0

report() {
  # report FILE SHIFT_OF_THE_THIRD_ENDPOINT [EXTRA_LINE]
  {
    printf 'min_delay/hold group clk\n\n                                     Required  Actual\n'
    printf 'Endpoint                               Delay   Delay   Slack\n'
    printf -- '------------------------------------------------------------\n'
    awk -v shift="$2" 'BEGIN {
      for (i = 0; i < 40; i++) {
        slack = -1.0 + i * 0.75 + (i == 2 ? shift : 0)
        printf "u_merge.merge_data[%d]_reg/D (SDFHx1_ASAP7_75t_L)  185.61  %.2f  %.2f (%s)\n", i, 185.61 + slack, slack, slack < 0 ? "VIOLATED" : "MET"
      }
      printf "plc_valid (output)  20.00  25.00  5.00 (MET)\n"
    }'
    [ -n "${3:-}" ] && printf '%s\n' "$3"
  } > "$1"
}

expect() {
  local want=$1 name=$2 reason=$3
  shift 3
  python3 scripts/hold_compare.py "$@" --worst 10 > "$out/$name.log" 2>&1
  local got=$?
  if [ "$want" = pass ] && [ $got -eq 0 ] && grep -q '^HOLD_COMPARE PASS' "$out/$name.log"; then
    echo "selftest: pass, $name passes"
  elif [ "$want" = fail ] && [ $got -ne 0 ] && grep -q "$reason" "$out/$name.log"; then
    echo "selftest: pass, $name fails: $(grep -m1 "$reason" "$out/$name.log")"
  else
    echo "selftest: FAIL, $name gave exit $got, expected $want ($reason)"
    tail -n 5 "$out/$name.log"
    status=1
  fi
}

report "$out/base.rpt" 0
report "$out/near.rpt" 9.5
report "$out/moved.rpt" 15
grep -v 'merge_data\[4\]_reg' "$out/base.rpt" > "$out/missing.rpt"
report "$out/unparsed.rpt" 0 '[ERROR STA-0000] stand-in'
report "$out/unparsed2.rpt" 0 'u_merge.merge_data[99]_reg/D (SDFHx1_ASAP7_75t_L)  185.61  ---  --- (MET)'
{ echo '[WARNING STA-1010] No common period was found between clocks clk and apb_pclk.'; cat "$out/base.rpt"; } > "$out/warning.rpt"
: > "$out/empty.rpt"

expect pass same '' "$out/base.rpt" "$out/base.rpt"
expect pass within_limit '' "$out/base.rpt" "$out/near.rpt"
expect fail moved '1 over 10 ps' "$out/base.rpt" "$out/moved.rpt"
expect fail missing '1 missing from a report' "$out/base.rpt" "$out/missing.rpt"
expect fail unparsed 'unparsed line' "$out/base.rpt" "$out/unparsed.rpt"
expect fail unparsed_slack 'unparsed line' "$out/base.rpt" "$out/unparsed2.rpt"
expect pass warning_line '' "$out/base.rpt" "$out/warning.rpt"
expect fail empty 'no endpoint line' "$out/empty.rpt" "$out/base.rpt"
exit $status
