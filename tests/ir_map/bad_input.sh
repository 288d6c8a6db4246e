#!/usr/bin/env bash
# the map must fail on a voltage file whose voltage column is missing
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${IR_MAP_BAD_DIR:-build/ir_map_bad}
mkdir -p "$out/run/ir"
printf 'Instance, Terminal, Layer, X location, Y location\nu_cell, VDD, Metal1, 10.0, 20.0\n' > "$out/run/ir/VDD.voltage.csv"
bash tests/ir_map/run.sh "$out/run" "$out/pictures" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ] && grep -q "has no column for voltage" "$out/run.log"; then
    echo "ir_map_bad: 1 passed, 0 failed (the bad input was caught)"
    exit 0
fi
echo "ir_map_bad: 0 passed, 1 failed (the bad input was not caught)"
exit 1
