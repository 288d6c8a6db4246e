#!/usr/bin/env bash
# usage: tests/scan_capture/run.sh [DATABASE [CHAIN_LIST]]
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/adm/c2/6_final.odb}
chain_list=${2:-$(dirname "$database")/scan_chains.json}
out=${SCAN_CAPTURE_DIR:-build/scan/capture}
jobs=${NUM_CORES:-3}
slow=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

give_up() {
    echo "scan capture: $1"
    echo "scan capture: 0 passed, 1 failed"
    exit 1
}

for file in "$database" "$chain_list" "$slow"; do
    [ -f "$file" ] || give_up "$file not found"
done
bash tests/scan_shift/models.sh "$database" "$out" || give_up "no netlist or cell models"

SCAN_ODB=$database SLOW_LIB=$slow SE_DELAY_HEADER=$out/se_delay.vh \
    openroad -no_init -exit -threads 1 tests/scan_capture/se_delay.tcl > "$out/se_delay.log" 2>&1 \
    || { tail -5 "$out/se_delay.log"; give_up "no tst_se delay"; }
grep "^scan capture:" "$out/se_delay.log"

python3 tests/scan_capture/flops.py "$chain_list" "$out/netlist.v" "$out/flops.vh" || give_up "no flop list"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_capture_tb -I"$out" -Mdir "$out/obj" -j "$jobs" -o scan_capture \
    tests/scan_capture/tb.v tests/scan_shift/sg13g2_slgcp_1.v "$out/cells.v" "$out/memories.v" "$out/netlist.v" \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; give_up "the testbench did not build"; }
"$out/obj/scan_capture"
