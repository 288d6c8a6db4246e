#!/usr/bin/env bash
# forwarding latency of every slot position, across resets and relocks
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${LATENCY_DIR:-build/latency}
rtl=${RTL_DIR:-rtl}
jobs=${LATENCY_JOBS:-3}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -f "$out"/run-*.log

# cell models from the kit's Liberty, for the cells that the RTL instantiates
python3 - "$rtl" > "$out/sources.txt" <<'PY'
import json, os, sys
design = json.load(open("design.json"))
for name in design["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))
for name in design["bench"]["files"]:
    print(name)
PY
cells=$(grep -oh '\bsg13g2_[a-z0-9_]*' $(grep "^$rtl/" "$out/sources.txt") | sort -u)
python3 tests/latency/cells.py "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$out/cells.sv" $cells

# memory models from the kit, in their functional form
memories=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  memories+=("$kit/sg13g2_sram/verilog/$macro.v")
done

# same Verilator options as the sign-off bench
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique -j "$jobs" --Mdir "$out/obj" -o latency \
    --top-module latency_top -Itb \
    "$out/cells.sv" "${memories[@]}" $(cat "$out/sources.txt") tests/latency/latency_top.sv \
    > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" || tail -20 "$out/build.log"
  echo "latency: the testbench with the probe does not build"
  echo "latency: 0 passed, 1 failed"
  exit 1
fi

# relock and reset runs at several seeds, and one run with full tables
runs=${LATENCY_RUNS:-"relock:1 relock:2 relock:3 relock:4 relock:5 relock:6 resets:1 resets:2 resets:3 resets:4 workload:1"}
printf '%s\n' $runs | tr ':' ' ' | xargs -P "$jobs" -L 1 bash -c \
  'timeout 600 "$0"/obj/latency +test=$1 +seed=$2 +verilator+seed+$2 > "$0/run-$1-$2.log" 2>&1 || true' "$out"

python3 tests/latency/report.py "$out"/run-*.log
