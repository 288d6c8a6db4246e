#!/usr/bin/env bash
# usage: tests/scan_capture/bad_input.sh [DATABASE [CHAIN_LIST]]
# the capture check must fail on a chain list in which flop 100 of chain 5 (group 1)
# and flop 100 of chain 9 (group 2) have changed places
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/adm/c2/6_final.odb}
chain_list=${2:-$(dirname "$database")/scan_chains.json}
out=${SCAN_CAPTURE_BAD_DIR:-build/scan/capture_bad}
mkdir -p "$out"

# The tree labels stay where they were, so the list is consistent in itself and
# only the simulation can find the swap.
python3 - "$chain_list" "$out/scan_chains.json" <<'PY' || exit 1
import json, sys
chain_list = json.load(open(sys.argv[1]))
chains = {chain["chain"]: chain for chain in chain_list["chains"]}
flops = {number: [cell for cell in chains[number]["cells"] if cell[1] == "flop"] for number in (5, 9)}
first, second = flops[5][100], flops[9][100]
first[0], second[0] = second[0], first[0]
print("scan_capture_bad: %s now stands in chain 5, %s in chain 9"
      % (first[0].replace("\\", ""), second[0].replace("\\", "")))
json.dump(chain_list, open(sys.argv[2], "w"))
PY

SCAN_CAPTURE_DIR=$out bash tests/scan_capture/run.sh "$database" "$out/scan_chains.json" > "$out/run.log" 2>&1
status=$?
grep "^FAIL\|^scan capture: [0-9]* passed" "$out/run.log"
if [ "$status" -ne 0 ] && grep -q "^FAIL: capture, chain 5: [1-9]" "$out/run.log" \
    && grep -q "^FAIL: capture, chain 9: [1-9]" "$out/run.log"; then
    echo "scan_capture_bad: 1 passed, 0 failed (the bad input was caught)"
    exit 0
fi
echo "scan_capture_bad: 0 passed, 1 failed (the bad input was not caught)"
exit 1
