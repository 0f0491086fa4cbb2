#!/usr/bin/env bash
# check_vt, ir_sum and check_boundary must each fail on a bad input, for that input's reason
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/physchecks/selftest
rm -rf "$out"
mkdir -p "$out"
openroad=(openroad -threads "${THREADS:-4}" -no_splash -exit)
status=0

# the newest stage after the clock tree, unless named
latest() {
  for stage in 6_final 5_2_route 5_1_grt 4_cts; do
    if [ -f "$1/$stage.odb" ]; then
      echo "$1/$stage.odb"
      return
    fi
  done
  echo "$1/4_cts.odb"
}
bank_db=${BANK_DB:-$(latest build/rru_bank)}
top_db=${TOP_DB:-$(latest build/rru_top)}
echo "bank $bank_db, top $top_db"

expect_fail() {
  local name=$1
  local pattern=$2
  shift 2
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "selftest: FAIL, the check passed on $name"
    status=1
  elif ! grep -Eq "^FAIL $pattern" "$out/$name.log"; then
    echo "selftest: FAIL, $name did not give 'FAIL $pattern'"
    tail -n 5 "$out/$name.log"
    status=1
  else
    echo "selftest: pass, $(grep -E "^FAIL $pattern" "$out/$name.log" | head -1)"
  fi
}

expect_pass() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "selftest: pass, $(tail -n 1 "$out/$name.log")"
  else
    echo "selftest: FAIL, the check failed on the good input $name"
    grep '^FAIL' "$out/$name.log" | head -5
    status=1
  fi
}

# check_vt: a third of the bank's cells moved to SLVT
DATABASE="$bank_db" OUTPUT="$out/slvt.odb" "${openroad[@]}" tests/cases/slvt_swap.tcl > "$out/slvt_swap.log" 2>&1
expect_pass vt_original env DATABASES="$bank_db" "${openroad[@]}" scripts/check_vt.tcl
expect_fail vt_slvt "rru_bank SLVT share" env DATABASES="$out/slvt.odb" "${openroad[@]}" scripts/check_vt.tcl
expect_fail vt_missing "database .* not found" env DATABASES="$out/missing.odb" "${openroad[@]}" scripts/check_vt.tcl

# ir_sum: made-up reports, in the layout of the sign-off's own
report() {
  python3 - "$@" <<'EOF'
import json, sys
path, name, vdd, vss = sys.argv[1:5]
level = name.removesuffix("-eco")
items = []
for rail, value in (("VDD", vdd), ("VSS", vss)):
    if value == "error":
        items.append({"name": f"drop/{rail}", "status": "error", "text": "no value was measured (got None)"})
    elif value != "none":
        items.append({"name": f"drop/{rail}", "status": "pass", "text": f"{value} % (at most 5), 4.1 mV at u_cell (10, 20)"})
inputs = {sys.argv[5]: "0" * 64} if len(sys.argv) > 5 else {}
json.dump({"name": name, "top": level, "not_run": [], "checks": {"ir": {"status": "pass", "items": items}}, "inputs": inputs}, open(path, "w"))
EOF
}
report "$out/bank_good.json" rru_bank 0.61 0.55
report "$out/top_good.json" rru_top 1.72 1.64
report "$out/top_high.json" rru_top 2.5 1.64
report "$out/bank_over_share.json" rru_bank 0.61 1.1
report "$out/top_no_vss.json" rru_top 1.72 error
echo "not the layout the report was made on" > "$out/stale.odb"
report "$out/top_stale.json" rru_top 1.72 1.64 "$out/stale.odb"
report "$out/top_eco_good.json" rru_top-eco 1.72 1.64
expect_pass ir_good python3 scripts/ir_sum.py --bank "$out/bank_good.json" --top "$out/top_good.json"
expect_pass ir_eco_good python3 scripts/ir_sum.py --bank "$out/bank_good.json" --top "$out/top_eco_good.json"
expect_fail ir_swapped "rru_top: .* whose top is 'rru_bank'" python3 scripts/ir_sum.py --bank "$out/bank_good.json" --top "$out/bank_good.json"
expect_fail ir_top_high "VDD bank plus top" python3 scripts/ir_sum.py --bank "$out/bank_good.json" --top "$out/top_high.json"
expect_fail ir_bank_share "VSS rru_bank " python3 scripts/ir_sum.py --bank "$out/bank_over_share.json" --top "$out/top_good.json"
expect_fail ir_no_vss "rru_top: no drop measured on VSS" python3 scripts/ir_sum.py --bank "$out/bank_good.json" --top "$out/top_no_vss.json"
expect_fail ir_stale "rru_top: .* changed after the report" python3 scripts/ir_sum.py --bank "$out/bank_good.json" --top "$out/top_stale.json"
expect_fail ir_missing "rru_bank: sign-off report .* is missing" python3 scripts/ir_sum.py --bank "$out/none.json" --top "$out/top_good.json"

# check_boundary: u_bank1's clock delayed, or cut from the tree
stage=$(basename "$top_db")
mkdir -p "$out/late" "$out/cut"
DATABASE="$top_db" OUTPUT="$out/late/$stage" "${openroad[@]}" tests/cases/bank_clock_late.tcl > "$out/late.log" 2>&1
DATABASE="$top_db" OUTPUT="$out/cut/$stage" "${openroad[@]}" tests/cases/bank_clock_cut.tcl > "$out/cut.log" 2>&1
spef="${top_db%.odb}.spef"
if [ "$stage" = 6_final.odb ]; then
  ln -s "$(realpath "$spef")" "$out/late/6_final.spef"
  ln -s "$(realpath "$spef")" "$out/cut/6_final.spef"
fi
boundary=(env BANK_DB="$bank_db" TOP_FLOORPLAN="$(dirname "$top_db")/2_floorplan.odb" "${openroad[@]}" scripts/check_boundary.tcl)

expect_fail boundary_late "u_bank1 ss boundary skew" env TOP_DB="$out/late/$stage" "${boundary[@]}"

# The delayed copy must fail for the delay: u_bank1's skew has to move by more
# than the bar from where the original has it.
echo "== boundary_original"
env TOP_DB="$top_db" "${boundary[@]}" > "$out/boundary_original.log" 2>&1 || true
skew() {
  sed -n 's/^[A-Za-z]* *u_bank1 ss boundary skew *\([-+][0-9.]*\) from.*/\1/p' "$1"
}
before=$(skew "$out/boundary_original.log")
after=$(skew "$out/boundary_late.log")
if [ -z "$before" ] || [ -z "$after" ]; then
  echo "selftest: FAIL, no boundary skew for u_bank1 at ss in the original or the delayed copy"
  status=1
elif python3 -c "import sys; sys.exit(not float('$after') - float('$before') > 50)"; then
  echo "selftest: pass, the delay moved u_bank1's skew at ss from $before to $after ps"
else
  echo "selftest: FAIL, the delay moved u_bank1's skew at ss only from $before to $after ps"
  status=1
fi
expect_fail boundary_cut "u_bank1 ss +no propagated clock at u_bank1/clk" env TOP_DB="$out/cut/$stage" "${boundary[@]}"

# check_boundary: bank views whose late insertion is 10 ps off the database
bank_build=$(dirname "$bank_db")
mkdir -p "$out/view"
for file in "$(basename "$bank_db")" "$(basename "${bank_db%.odb}").spef" 2_floorplan.odb abstract.sdc; do
  if [ -e "$bank_build/$file" ]; then
    ln -sf "$(realpath "$bank_build/$file")" "$out/view/$file"
  fi
done
for corner in ss tt ff; do
  python3 - "$bank_build/rru_bank_$corner.lib" "$out/view/rru_bank_$corner.lib" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
shifted = re.sub(r'(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([-0-9.eE]+)',
                 lambda m: m.group(1) + "%.5f" % (float(m.group(2)) + 10), text, count=1)
assert shifted != text
open(sys.argv[2], "w").write(shifted)
EOF
done
expect_fail boundary_view "bank view insertion ss" env TOP_DB="$top_db" BANK_DB="$out/view/$(basename "$bank_db")" \
  TOP_FLOORPLAN="$(dirname "$top_db")/2_floorplan.odb" "${openroad[@]}" scripts/check_boundary.tcl
expect_fail boundary_missing "input .* not found" env TOP_DB="$out/missing/$stage" "${boundary[@]}"

if ((status)); then
  echo "physchecks selftest: FAIL"
else
  echo "physchecks selftest: every bad input rejected"
fi
exit $status
