#!/usr/bin/env bash
# usage: tests/scan_shift/bad_input.sh [DATABASE [CHAIN_LIST]]
# the shift check must fail on a chain list that gives chain 3 one flop too many
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/adm/c2/6_final.odb}
chain_list=${2:-$(dirname "$database")/scan_chains.json}
out=${SCAN_SHIFT_BAD_DIR:-build/scan/shift_bad}
mkdir -p "$out"

python3 - "$chain_list" "$out/scan_chains.json" <<'PY' || exit 1
import json, sys
chain_list = json.load(open(sys.argv[1]))
for chain in chain_list["chains"]:
    if chain["chain"] == 3:
        chain["length"] += 1
json.dump(chain_list, open(sys.argv[2], "w"))
PY

SCAN_SHIFT_DIR=$out bash tests/scan_shift/run.sh "$database" "$out/scan_chains.json" > "$out/run.log" 2>&1
status=$?
grep "chain 3\|passed" "$out/run.log" | head -5
if [ "$status" -ne 0 ]; then
    echo "scan_shift_bad: 1 passed, 0 failed (the bad input was caught)"
    exit 0
fi
echo "scan_shift_bad: 0 passed, 1 failed (the bad input was not caught)"
exit 1
