#!/usr/bin/env bash
# usage: tests/scan_shift/run.sh [DATABASE [CHAIN_LIST]]
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/adm/base/6_final.odb}
chain_list=${2:-$(dirname "$database")/scan_chains.json}
out=${SCAN_SHIFT_DIR:-build/scan/shift}
jobs=${NUM_CORES:-4}
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
for file in "$database" "$chain_list" "$cells"; do
    [ -f "$file" ] || { echo "scan shift: $file not found"; exit 1; }
done
mkdir -p "$out"

# netlist of the database
SCAN_ODB=$database SCAN_NETLIST=$out/netlist.v PLATFORM_LIB=$cells \
    openroad -no_init -exit -threads 1 tests/scan_shift/netlist.tcl > "$out/netlist.log" 2>&1 \
    || { cat "$out/netlist.log"; exit 1; }

# Cell models come from Liberty, except the clock gate, whose state table Liberty
# gives no function for. The memories take no part in shifting and stay empty.
yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v"
yosys -q -p "read_liberty -lib $srams/RM_IHPSG13_1P_*_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -blackboxes -noattr $out/memories.v"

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
