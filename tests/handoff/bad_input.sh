#!/usr/bin/env bash
# usage: tests/handoff/bad_input.sh [HANDOFF_DIR] [FINAL_ODB]
# The check must fail on views with one signal pin moved to the wrong edge in the
# abstract, a fast func view written the stock way, with the SDC's driving cell
# and load (as the late and the early view), and the late slow shift view given
# as the early one, whose hold is then optimistic.
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:-build/handoff}
odb=${2:-build/flow/results/ihp-sg13g2/adm/${FLOW_VARIANT:-rel}/6_final.odb}
out=${HANDOFF_BAD_DIR:-build/handoff_bad}
rm -rf "$out"
mkdir -p "$out/views/lib"

for item in adm.v spef lib/adm_func_slow.lib lib/adm_shift_slow.lib lib/adm_shift_fast.lib \
    lib/adm_func_slow_early.lib lib/adm_shift_fast_early.lib; do
  ln -s "$(realpath "$views/$item")" "$out/views/$item"
done
ln -s "$(realpath "$views/lib/adm_shift_slow.lib")" "$out/views/lib/adm_shift_slow_early.lib"

# up_rx_data[0] from the west edge to the east edge, at the same height
width=$(awk '/^  SIZE/ { print $2 }' "$views/adm.lef")
awk -v width="$width" '
  /^  PIN up_rx_data\[0\]$/ { moving = 1 }
  moving && /^ *RECT / { $2 = width - 1; $4 = width; $0 = "        " $0; moving = 0 }
  { print }' "$views/adm.lef" > "$out/views/adm.lef"

CHECK_ODB=$odb CHECK_SPEF=$views/spef/adm_fast_1p32V_m40C.spef CHECK_OUT=$out/views/lib/adm_func_fast.lib \
  openroad -no_init -exit -threads 1 tests/handoff/stock_view.tcl > "$out/stock_view.log" 2>&1
ln -s adm_func_fast.lib "$out/views/lib/adm_func_fast_early.lib"

HANDOFF_CHECK_DIR=$out/check bash tests/handoff/run.sh "$out/views" "$odb" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ] && grep -q "FAIL: pin up_rx_data\[0\] at .* is not on its stretch of the west edge" "$out/run.log" \
    && grep -q "FAIL: func fast: " "$out/run.log" && grep -q "FAIL: shift slow: tst_so.* hold: " "$out/run.log"; then
  echo "handoff_bad: 1 passed, 0 failed (the bad views were caught)"
  exit 0
fi
echo "handoff_bad: 0 passed, 1 failed (the bad views were not caught)"
exit 1
