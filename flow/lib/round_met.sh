#!/usr/bin/env bash
# Exit 0 when a timing round's log ends with setup and hold met at SS and FF
# after extraction, 1 when it misses, or when a figure is missing or unreadable.
log=$1
status=0
for corner in ss ff; do
    line=$(grep "^final, after the routed ECO (timing) $corner: " "$log" 2>/dev/null | tail -1)
    if [[ ! $line =~ setup\ WNS\ (-?[0-9.]+)\ ps.*hold\ WNS\ (-?[0-9.]+)\ ps ]]; then
        echo "round_met: no final figures at $corner in $log"
        status=1
        continue
    fi
    echo "round_met: $corner setup ${BASH_REMATCH[1]} ps, hold ${BASH_REMATCH[2]} ps"
    if [[ ${BASH_REMATCH[1]} == -* || ${BASH_REMATCH[2]} == -* ]]; then
        status=1
    fi
done
exit $status
