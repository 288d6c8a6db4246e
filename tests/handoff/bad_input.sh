#!/usr/bin/env bash
# usage: tests/handoff/bad_input.sh [HANDOFF_DIR] [FINAL_ODB]
# The check must fail on views with one signal pin moved to the wrong edge in the
# abstract, a fast func view written the stock way, with the SDC's driving cell
# and load (as the late and the early view), and a slow shift early view whose
# scan outputs come 30 ps later than the block's earliest, so that its hold is
# optimistic by twice the check's tolerance. (Giving the late view as the early
# one, as before, is optimistic by the late and early gap of the database: 18.1
# ps on run c3, but 3.8 ps on the views of release 1.1, under the tolerance.)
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
# every clock-to-output value of the tst_so pins 0.030 ns later
awk '
  /^ *pin\(/ { scan_out = ($0 ~ /pin\("tst_so\[/) }
  scan_out && /^ *cell_(rise|fall)\(/ { delay = 1 }
  scan_out && delay && /^ *values\(/ {
    match($0, /"[^"]*"/)
    split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ", *")
    later = ""
    for (i = 1; i in numbers; i++) later = later (i > 1 ? ", " : "") sprintf("%.5f", numbers[i] + 0.030)
    $0 = substr($0, 1, RSTART) later substr($0, RSTART + RLENGTH - 1)
    moved++
    delay = 0
  }
  { print }
  END { if (moved == 0) { print "bad_input: no tst_so delay table found" > "/dev/stderr"; exit 1 } }' \
  "$views/lib/adm_shift_slow_early.lib" > "$out/views/lib/adm_shift_slow_early.lib" || exit 1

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
