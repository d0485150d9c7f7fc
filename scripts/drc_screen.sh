#!/bin/bash
# Screen one seed of the sign-off DRC's window draw: run the sign-off's drc
# check with that seed until it has cut its window files and started the
# deck, then stop it. The window files show which windows the seed would
# judge; a screened folder has no verdict and never counts as a draw
# (scripts/drc_windows.py ranks such folders with --candidates only).
#
#   scripts/drc_screen.sh CONFIG SEED WINDOWS OUT
#
# CONFIG is a sign-off configuration, SEED a number or "default" for the
# draw of a run without --seed, WINDOWS the number of windows that a draw
# of it cuts (printed as a note by every run), OUT the folder to use.
set -u
config=$1; seed=$2; count=$3; out=$4
seed_option=(--seed "$seed")
[ "$seed" = default ] && seed_option=()
mkdir -p "$(dirname "$out")"
setsid signoff run "$config" --only drc "${seed_option[@]}" -j 1 --out "$out" > "$out.log" 2>&1 &
pid=$!
while sleep 5; do
    if ! kill -0 $pid 2>/dev/null; then
        echo "FAIL drc screen: seed $seed ended before its deck started (see $out.log)"
        exit 1
    fi
    cut=$(ls "$out"/drc/window*.gds 2>/dev/null | wc -l)
    if [ "$cut" -ge "$count" ] && ls "$out"/drc/window*.log.cmd > /dev/null 2>&1; then
        sleep 5
        kill -- -$pid
        wait $pid 2>/dev/null
        # the exported layout is not needed to read the windows
        rm -rf "$out/layout" "$out/routing"
        echo "drc screen: seed $seed cut $cut windows in $out"
        exit 0
    fi
done
