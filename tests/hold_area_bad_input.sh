#!/usr/bin/env bash
# usage: tests/hold_area_bad_input.sh DATABASE
# the hold-buffer area check must fail on a copy with 12% of the area in the
# hold cells of the flow's stages, and on one with as much in those of the ECO stage
set -uo pipefail
cd "$(dirname "$0")/.."

database=$1
out=${HOLD_BAD_DIR:-build/hold_bad}
mkdir -p "$out"
caught=0
for name in hold eco_hold_; do
    HOLD_DB=$database BAD_DB=$out/bad_$name.odb BAD_NAME=$name openroad -no_init -exit tests/hold_area_bad.tcl \
        > "$out/make_$name.log" 2>&1 || { tail -5 "$out/make_$name.log"; echo "hold_area_bad: no bad copy with $name<N>"; continue; }
    HOLD_DB=$out/bad_$name.odb openroad -no_init -exit tests/hold_area.tcl > "$out/run_$name.log" 2>&1
    status=$?
    grep "^hold_area" "$out/run_$name.log"
    if [ "$status" -ne 0 ] && grep -q "^hold_area: 0 passed, 1 failed" "$out/run_$name.log"; then
        echo "hold_area_bad: $name<N> caught"
        caught=$((caught + 1))
    else
        echo "hold_area_bad: $name<N> not caught"
    fi
done
if [ "$caught" -eq 2 ]; then
    echo "hold_area_bad: 1 passed, 0 failed (both bad inputs were caught)"
    exit 0
fi
echo "hold_area_bad: 0 passed, 1 failed (a bad input was not caught)"
exit 1
