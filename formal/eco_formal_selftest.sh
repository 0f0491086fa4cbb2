#!/usr/bin/env bash
# The error-seen check on two bad inputs, each of which must fail with a counterexample
set -uo pipefail
cd "$(dirname "$0")/.."

eco=${1:-build/eco}
out=${2:-build/eco_formal/selftest}
rm -rf "$out"
mkdir -p "$out"
status=0

# name, expected failing run, expected property, then the check's arguments
expect_fail() {
  local name=$1 run=$2 property=$3
  shift 3
  bash formal/eco_formal.sh "$@" "$out/$name" > "$out/$name.log" 2>&1
  if grep -q "^ECO_FORMAL FAIL $run on " "$out/$name.log" \
     && grep -q "failed assertion .*\.$property at " "$out/$name.log" \
     && [ -s "$out/$name/$run/engine_0/trace.vcd" ]; then
    echo "selftest: pass, $name fails $run ($property) with a counterexample"
    sed -n '/^counterexample/,/^ECO_FORMAL/p' "$out/$name.log"
  else
    echo "selftest: FAIL, $name: $(grep -E '^ECO_FORMAL' "$out/$name.log" || echo 'no verdict')"
    status=1
  fi
}

# The base RTL leaves a request open after a syndrome, and a later landing
# completes it and reads error_seen.
expect_fail base proof error_seen_when_done rtl tb/cells/ICGx1_ASAP7_75t_R.sv

# ECO copy whose ingress lets the syndrome change within a response
mkdir -p "$out/syndrome_not_held"
cp -r "$eco/rtl" "$out/syndrome_not_held/rtl"
if ! patch -s -d "$out/syndrome_not_held/rtl" -p1 --fuzz=0 < tests/cases/eco_syndrome_not_held.patch; then
  echo "selftest: FAIL, eco_syndrome_not_held does not apply to $eco/rtl"
  exit 1
fi
expect_fail syndrome_not_held/check framing framing \
  "$out/syndrome_not_held/rtl" "$eco/tb/cells/ICGx1_ASAP7_75t_R.sv"

exit $status
