#!/usr/bin/env bash
# four-state simulation of the RTL from power-up: no control output is unknown after reset
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/reset_xcheck
mkdir -p "$out"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s reset_xcheck_tb \
  tests/reset_xcheck/reset_xcheck_tb.v "${RTL_DIR:-rtl}"/*.v "$cells_dir/sg13g2_stdcell.v" "$cells_dir/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$@" 2>"$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -q "reset_xcheck: 1 passed, 0 failed" "$out/sim.log"
