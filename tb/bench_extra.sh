#!/usr/bin/env bash
# Runs outside the sign-off list:
#   BIN LOG_DIR PERIOD_NS SLOW_PERIOD_NS "RUN:SEED ..." START_RUN "START ..." JOBS
set -uo pipefail

bin=$1
logs=$2
period=$3
slow_period=$4
slow_runs=$5
start_run=$6
starts=$7
jobs=${8:-4}

[ -x "$bin" ] || { echo "BENCH FAIL no bench binary $bin"; exit 1; }
mkdir -p "$logs"

names=()
files=()
launch() {
  local name=$1 log=$2
  shift 2
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n
  done
  "$bin" "$@" > "$log" 2>&1 &
  names+=("$name")
  files+=("$log")
}

for entry in $slow_runs; do
  test=${entry%%:*}
  seed=${entry#*:}
  launch "$test seed $seed at $slow_period ns" "$logs/$test.$seed.slow.log" \
    +test="$test" +seed="$seed" +period_ns="$slow_period"
done

# random contents of every register, memory and uninitialised bench variable
for start in $starts; do
  launch "$start_run start $start" "$logs/$start_run.start$start.log" \
    +test="$start_run" +seed=1 +verilator+rand+reset+2 +verilator+seed+"$start" +period_ns="$period"
done
wait

# a run passes when its last line is BENCH PASS, as in the bench target
failed=0
for i in "${!names[@]}"; do
  log=${files[$i]}
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL no verdict"
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    [ "$verdict" = "BENCH PASS" ] && verdict="BENCH FAIL last line: $last"
  fi
  printf '%-28s %s\n' "${names[$i]}" "$verdict"
done

echo "extra: $failed failed"
((failed == 0))
