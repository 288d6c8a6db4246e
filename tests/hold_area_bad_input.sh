#!/usr/bin/env bash
# usage: tests/hold_area_bad_input.sh [DATABASE]
# the hold-buffer area check must fail on a copy with 12% of the area in hold buffers
set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/results/ihp-sg13g2/adm/c2/6_final.odb}
out=${HOLD_BAD_DIR:-build/hold_bad}
mkdir -p "$out"
HOLD_DB=$database BAD_DB=$out/bad.odb openroad -no_init -exit tests/hold_area_bad.tcl > "$out/make.log" 2>&1 \
    || { tail -5 "$out/make.log"; echo "hold_area_bad: 0 passed, 1 failed (no bad copy)"; exit 1; }
HOLD_DB=$out/bad.odb openroad -no_init -exit tests/hold_area.tcl > "$out/run.log" 2>&1
status=$?
grep "^hold_area" "$out/run.log"
if [ "$status" -ne 0 ] && grep -q "^hold_area: 0 passed, 1 failed" "$out/run.log"; then
    echo "hold_area_bad: 1 passed, 0 failed (the bad input was caught)"
    exit 0
fi
echo "hold_area_bad: 0 passed, 1 failed (the bad input was not caught)"
exit 1
