#!/usr/bin/env bash
# usage: tests/antenna_strict/pins.sh DATABASE OUT
# every macro input pin of a routed database: the cumulative antenna ratio of
# the block's route (check_antennas) plus the macro's own (its abstract's
# ANTENNAMAXAREACAR), against the ratio that check_antennas requires there
set -uo pipefail
cd "$(dirname "$0")/../.."

database=$1
out=$2
lefs=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/lef
[ -f "$database" ] || { echo "antenna macro pins: no database $database"; echo "antenna macro pins: 0 passed, 1 failed"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
ANT_DB=$database ANT_OUT=$out openroad -no_init -exit tests/antenna_strict/macro_pins.tcl > "$out/openroad.log" 2>&1 \
    && grep -q "^macro pins: .* nets reported" "$out/openroad.log" \
    || { tail -5 "$out/openroad.log"; echo "antenna macro pins: 0 passed, 1 failed"; exit 1; }
python3 tests/antenna_strict/macro_pins.py "$out" "$lefs"/*.lef
