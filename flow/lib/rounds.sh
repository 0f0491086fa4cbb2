#!/usr/bin/env bash
# Rounds of a final stage that rewrite one database in place, each kept once it
# has finished, so that a stage stopped part way resumes at the round it was in.
#   rounds.sh begin BUILD KEY       start, or resume if KEY (the stage's input hashes) is unchanged
#   rounds.sh run BUILD NAME CMD    run one round unless it finished before
#   rounds.sh check BUILD NAME      fail unless the database is that of round NAME, the last
set -euo pipefail

command=$1
build=$2
rounds=$build/rounds
files="6_final.odb 6_final.def 6_final.v 6_final.spef"

case $command in
begin)
    key=$3
    if [ "$(cat "$rounds/key" 2>/dev/null)" != "$key" ]; then
        rm -rf "$rounds"
        mkdir -p "$rounds"
        echo "$key" > "$rounds/key"
        echo "rounds: none kept for these inputs, the stage starts from its first round"
    elif [ -s "$rounds/last" ]; then
        echo "rounds: resuming after round $(cat "$rounds/last")"
    fi
    # the database files on disk may be from a round that was stopped
    rm -f "$rounds/live"
    ;;
run)
    name=$3
    shift 3
    if [ -e "$rounds/$name.done" ]; then
        echo "rounds: $name finished before, kept"
        exit 0
    fi
    if [ ! -e "$rounds/live" ] && [ -s "$rounds/last" ]; then
        last=$(cat "$rounds/last")
        for file in $files; do
            cp "$rounds/$last/$file" "$build/$file"
        done
        echo "rounds: database of round $last restored"
    fi
    touch "$rounds/live"
    echo "rounds: $name started $(date -u +%H:%M)"
    bash -c "$*"
    mkdir -p "$rounds/$name"
    for file in $files; do
        cp "$build/$file" "$rounds/$name/$file"
    done
    touch "$rounds/$name.done"
    echo "$name" > "$rounds/last"
    echo "rounds: $name finished $(date -u +%H:%M)"
    ;;
check)
    # a stage killed outright leaves a database that make takes as finished
    final=$3
    if [ "$(cat "$rounds/last" 2>/dev/null)" != "$final" ] || ! cmp -s "$build/6_final.odb" "$rounds/$final/6_final.odb"; then
        echo "rounds: $build/6_final.odb is not the database of the stage's last round ($final);" \
            "the stage was stopped after round $(cat "$rounds/last" 2>/dev/null || echo none). Delete it and run make again."
        exit 1
    fi
    ;;
*)
    echo "rounds: unknown command $command"
    exit 1
    ;;
esac
