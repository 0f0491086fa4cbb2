#!/usr/bin/env bash
# Stage outputs of two build folders compared by content, level by level. The
# SPEF's date line and the GDS records' time stamps are left out.
set -uo pipefail
first=$1
second=$2

same() {
    case $1 in
    *.spef) cmp -s <(grep -v '^\*DATE' "$1") <(grep -v '^\*DATE' "$2") ;;
    *.gds) python3 - "$1" "$2" <<'PY'
import sys
def records(path):
    data = open(path, 'rb').read()
    out, i = [], 0
    while i + 4 <= len(data):
        length = int.from_bytes(data[i:i + 2], 'big')
        kind = data[i + 2:i + 4]
        body = data[i + 4:i + length]
        # BGNLIB and BGNSTR hold modification and access times
        out.append((kind, b'' if kind in (b'\x01\x02', b'\x05\x02') else body))
        if length < 4:
            break
        i += length
    return out
sys.exit(0 if records(sys.argv[1]) == records(sys.argv[2]) else 1)
PY
    ;;
    *) cmp -s "$1" "$2" ;;
    esac
}

for level in rru_bank rru_top eco/rru_bank eco/rru_top; do
    for file in 1_synth.v 2_floorplan.odb 3_place.odb 3_scan.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb \
        6_final.odb 6_final.v 6_final.def 6_final.spef 6_final.gds scan_chains_cts.txt \
        rru_bank.lef rru_bank_ss.lib rru_bank_tt.lib rru_bank_ff.lib feed.toml; do
        a=$first/$level/$file
        b=$second/$level/$file
        [ -e "$a" ] || [ -e "$b" ] || continue
        if [ ! -e "$a" ] || [ ! -e "$b" ]; then
            echo "$level/$file: only in $([ -e "$a" ] && echo "$first" || echo "$second")"
        elif same "$a" "$b"; then
            echo "$level/$file: same"
        else
            echo "$level/$file: differs"
        fi
    done
done
