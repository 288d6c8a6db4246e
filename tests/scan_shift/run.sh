#!/usr/bin/env bash
# usage: tests/scan_shift/run.sh [DATABASE [CHAIN_LIST]]
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/adm/c2/6_final.odb}
chain_list=${2:-$(dirname "$database")/scan_chains.json}
out=${SCAN_SHIFT_DIR:-build/scan/shift}
jobs=${NUM_CORES:-4}
for file in "$database" "$chain_list"; do
    [ -f "$file" ] || { echo "scan shift: $file not found"; exit 1; }
done
bash tests/scan_shift/models.sh "$database" "$out"

# chain lengths
python3 - "$chain_list" "$out/chains.vh" <<'PY'
import json, sys
chains = sorted(json.load(open(sys.argv[1]))["chains"], key=lambda chain: chain["chain"])
if [chain["chain"] for chain in chains] != list(range(16)):
    sys.exit("scan shift: the chain list does not hold chains 0 to 15")
lengths = [chain["length"] for chain in chains]
with open(sys.argv[2], "w") as out:
    out.write("localparam [255:0] LENGTHS = {%s};\n" % ", ".join("16'd%d" % length for length in reversed(lengths)))
    out.write("localparam integer MAX_LENGTH = %d;\n" % max(lengths))
PY

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb -I"$out" -Mdir "$out/obj" -j "$jobs" -o scan_shift \
    tests/scan_shift/tb.v tests/scan_shift/sg13g2_slgcp_1.v "$out/cells.v" "$out/memories.v" "$out/netlist.v" \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/scan_shift"
