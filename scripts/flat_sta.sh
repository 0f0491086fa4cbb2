#!/usr/bin/env bash
# Flat timing of rru_top with the bank netlists and SPEFs, every mode at every corner
set -u

TOP_NETLIST=${TOP_NETLIST:-build/rru_top/6_final.v}
TOP_SPEF=${TOP_SPEF:-build/rru_top/6_final.spef}
BANK_NETLIST=${BANK_NETLIST:-build/rru_bank/6_final.v}
BANK_SPEF=${BANK_SPEF:-build/rru_bank/6_final.spef}
BANK_SPEFS=${BANK_SPEFS:-"u_bank0=$BANK_SPEF u_bank1=$BANK_SPEF u_bank2=$BANK_SPEF u_bank3=$BANK_SPEF"}
SDC_FUNC=${SDC_FUNC:-constraints/rru_top_func.sdc}
SDC_SHIFT=${SDC_SHIFT:-constraints/rru_top_shift.sdc}
SDC_SCAN_ENABLE=${SDC_SCAN_ENABLE:-constraints/rru_top_scan_enable.sdc}
MODES=${MODES:-"func shift scan_enable"}
CORNERS=${CORNERS:-"ss ff"}
OUT=${OUT:-build/flat_sta}
JOBS=${JOBS:-4}
TIMEOUT=${TIMEOUT:-3600}
MAX_UNCONSTRAINED=${MAX_UNCONSTRAINED:-0}
STA=${STA:-sta}
SCRIPT=$(dirname "$0")/flat_sta.tcl

reasons=()
verdict() {
    if [ ${#reasons[@]} -eq 0 ]; then
        echo "FLAT_STA PASS" | tee -a "$OUT/summary.txt"
        exit 0
    fi
    {
        echo "FLAT_STA FAIL"
        printf '  %s\n' "${reasons[@]}"
    } | tee -a "$OUT/summary.txt"
    exit 1
}

mkdir -p "$OUT"
: > "$OUT/summary.txt"

# inputs
command -v "$STA" > /dev/null || reasons+=("input: $STA not on PATH")
inputs=("$SCRIPT" "$TOP_NETLIST" "$TOP_SPEF" "$BANK_NETLIST")
for mode in $MODES; do
    case $mode in
        func) inputs+=("$SDC_FUNC") ;;
        shift) inputs+=("$SDC_SHIFT") ;;
        scan_enable) inputs+=("$SDC_SCAN_ENABLE") ;;
        *) reasons+=("input: no constraints for mode $mode") ;;
    esac
done
for entry in $BANK_SPEFS; do
    inputs+=("${entry#*=}")
done
for file in "${inputs[@]}"; do
    [ -r "$file" ] || reasons+=("input: $file missing")
done
for corner in $CORNERS; do
    case $corner in
        ss | ff) ;;
        *) reasons+=("input: corner $corner is not ss or ff") ;;
    esac
done
[ -n "${MODES// /}" ] && [ -n "${CORNERS// /}" ] || reasons+=("input: no mode or no corner to run")
[ ${#reasons[@]} -eq 0 ] || verdict

# sessions, one thread each and at most JOBS at once
runs=()
for mode in $MODES; do
    for corner in $CORNERS; do
        run=${mode}_$corner
        runs+=("$run")
        rm -rf "${OUT:?}/$run"
        mkdir -p "$OUT/$run"
        while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
            wait -n
        done
        sdc=$SDC_FUNC
        [ "$mode" = shift ] && sdc=$SDC_SHIFT
        [ "$mode" = scan_enable ] && sdc=$SDC_SCAN_ENABLE
        (
            CORNER=$corner MODE=$mode SDC=$sdc TOP_NETLIST=$TOP_NETLIST BANK_NETLIST=$BANK_NETLIST \
                TOP_SPEF=$TOP_SPEF BANK_SPEFS=$BANK_SPEFS REPORTS=$OUT/$run \
                timeout "$TIMEOUT" "$STA" -threads 1 -no_splash -exit "$SCRIPT" > "$OUT/$run/sta.log" 2>&1
            echo $? > "$OUT/$run/rc"
        ) &
        echo "started $run"
    done
done
wait

# results
# A run passes with no fail line from its session, no setup or hold slack
# below 0 and at most MAX_UNCONSTRAINED unconstrained endpoints.
number='^-?[0-9]+(\.[0-9]+)?$'
table=$(printf '%-11s %-6s %10s %12s %9s %12s %13s %11s' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unconstrained unannotated)
for run in "${runs[@]}"; do
    mode=${run%_*}
    corner=${run##*_}
    results=$OUT/$run/results.txt
    rc=$(cat "$OUT/$run/rc" 2> /dev/null || echo none)
    case $rc in
        0 | 1) ;;
        124) reasons+=("$run: sta timed out after $TIMEOUT s") ;;
        *) reasons+=("$run: sta ended with status $rc, see $OUT/$run/sta.log") ;;
    esac
    if [ ! -s "$results" ]; then
        reasons+=("$run: no results, see $OUT/$run/sta.log")
        continue
    fi
    grep -qx done "$results" || reasons+=("$run: results end early, see $OUT/$run/sta.log")
    while IFS= read -r line; do
        reasons+=("$run: $line")
    done < <(sed -n 's/^fail //p' "$results")
    while IFS= read -r line; do
        reasons+=("$run: sta error: $line")
    done < <(grep '^Error' "$OUT/$run/sta.log")
    # SPEF reader warnings mean names that do not match the netlists.
    spef_warnings=$(grep -cE '^Warning 16(4[5-9]|5[0-7]):' "$OUT/$run/sta.log")
    [ "$spef_warnings" -eq 0 ] || reasons+=("$run: spef: $spef_warnings reader warnings for names not in the netlists")
    unknown=$(grep -vE '^(corner|mode|liberty|bank_instances|black_boxes|cells_without_pins|spef|mean_arrival|reference|unannotated|unannotated_drivers|partial_drivers|drivers_without_loads|drivers_lacking_parasitics|(setup|hold)_(wns|tns|violations)|unconstrained_endpoints|unclocked_register_pins|bank_inputs_listed|scan_en_paths|scan_en_delay|scan_en_slack|fail|done)( |$)' "$results")
    [ -z "$unknown" ] || reasons+=("$run: unparsed result line: $(head -1 <<< "$unknown")")

    declare -A value=()
    for key in setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations unconstrained_endpoints drivers_lacking_parasitics; do
        value[$key]=$(awk -v key=$key '$1 == key && NF == 2 {print $2}' "$results")
        if ! [[ ${value[$key]} =~ $number ]]; then
            grep -qx done "$results" && ! grep -q '^fail ' "$results" && reasons+=("$run: unparsed or missing $key")
            value[$key]=-
        fi
    done
    for check in setup hold; do
        wns=${value[${check}_wns]}
        [ "$wns" = - ] && continue
        if awk -v wns="$wns" 'BEGIN {exit !(wns > 1e20)}'; then
            reasons+=("$run: no $check paths were timed")
            value[${check}_wns]=none
        elif awk -v wns="$wns" 'BEGIN {exit !(wns < 0)}'; then
            reasons+=("$run: $check slack below 0, WNS $wns ps, TNS ${value[${check}_tns]} ps, ${value[${check}_violations]} endpoints")
        fi
    done
    count=${value[unconstrained_endpoints]}
    if [ "$count" != - ] && [ "$count" -gt "$MAX_UNCONSTRAINED" ]; then
        reasons+=("$run: $count unconstrained endpoints, more than $MAX_UNCONSTRAINED, listed in $OUT/$run/unconstrained.rpt")
    fi
    table+=$'\n'$(printf '%-11s %-6s %10s %12s %9s %12s %13s %11s' "$mode" "$corner" "${value[setup_wns]}" "${value[setup_tns]}" \
        "${value[hold_wns]}" "${value[hold_tns]}" "${value[unconstrained_endpoints]}" "${value[drivers_lacking_parasitics]}")
    unset value
    if [ "$mode" = scan_enable ]; then
        read -r _ delay pin < <(grep '^scan_en_delay ' "$results") || true
        slack=$(awk '$1 == "scan_en_slack" {print $2}' "$results")
        paths=$(awk '$1 == "scan_en_paths" {print $2}' "$results")
        if [[ ${delay:-} =~ $number && $slack =~ $number ]]; then
            side=farthest
            [ "$corner" = ff ] && side=nearest
            enables+=$'\n'"scan_en at $corner: $paths enables, $side ${delay} ps from the port ($pin), worst slack $slack ps"
        else
            reasons+=("$run: unparsed or missing scan_en figures")
        fi
    fi
done

{
    echo "rru_top flat timing (ps), reports in $OUT/<mode>_<corner>/"
    echo "$table"
    [ -z "${enables:-}" ] || echo "${enables#$'\n'}"
} | tee -a "$OUT/summary.txt"
verdict
