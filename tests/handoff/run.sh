#!/usr/bin/env bash
# usage: tests/handoff/run.sh [HANDOFF_DIR] [FINAL_ODB]
# The hand-off views read back against the final database: the abstract's pins
# and obstructions, and the port slacks of the Liberty views in a wrapper against
# the block's own timing at the slow and fast corners.
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:-build/handoff}
odb=${2:-build/flow/results/ihp-sg13g2/adm/${FLOW_VARIANT:-rel}/6_final.odb}
out=${HANDOFF_CHECK_DIR:-build/handoff_check}
python=${PYTHON_EXE:-python3}
# Port slacks of the views must agree with the block's own within 15 ps: the
# late view's setup and the early view's hold. A late view taken for hold as
# well reads up to 17.6 ps optimistic at the slow corner (run c2), and a driving
# cell left in the SDC moves every arc by about 25 ps.
tolerance=0.015

passed=0
failed=0
record() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "FAIL: $2"; fi
}

rm -rf "$out"
mkdir -p "$out"
missing=0
for file in "$odb" "$views/adm.lef" "$views/adm.v" "$views/lib/adm_func_slow.lib" "$views/lib/adm_func_fast.lib" \
    "$views/lib/adm_shift_slow.lib" "$views/lib/adm_shift_fast.lib" "$views/lib/adm_func_slow_early.lib" \
    "$views/lib/adm_func_fast_early.lib" "$views/lib/adm_shift_slow_early.lib" "$views/lib/adm_shift_fast_early.lib" \
    "$views/spef/adm_slow_1p08V_125C.spef" "$views/spef/adm_fast_1p32V_m40C.spef"; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; missing=1; }
done
if [ "$missing" -ne 0 ]; then
  echo "handoff check: 0 passed, 1 failed"
  exit 1
fi

# abstract against the floorplan's pin plan
CHECK_ODB=$odb CHECK_LEF=$views/adm.lef openroad -no_init -exit tests/handoff/lef_pins.tcl > "$out/abstract.log" 2>&1
status=$?
grep -E "^(FAIL|abstract)" "$out/abstract.log"
record $status "abstract"

"$python" tests/handoff/wrapper.py "$views/adm.v" "$out/wrapper.v" || record 1 "wrapper"

# block and wrapper, one mode and corner a session, the two corners at a time
declare -A spef=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
for mode in func shift; do
  for corner in slow fast; do
    CHECK_ODB=$odb CHECK_SPEF=$views/spef/adm_${spef[$corner]}.spef CHECK_CORNER=$corner CHECK_MODE=$mode \
      CHECK_OUT=$out/block_${mode}_$corner.tsv \
      openroad -no_init -exit -threads 1 tests/handoff/block_ports.tcl > "$out/block_${mode}_$corner.log" 2>&1 &
  done
  wait
  for corner in slow fast; do
    CHECK_LEF=$views/adm.lef CHECK_LIB=$views/lib/adm_${mode}_$corner.lib \
      CHECK_LIB_EARLY=$views/lib/adm_${mode}_${corner}_early.lib CHECK_WRAPPER=$out/wrapper.v \
      CHECK_MODE=$mode CHECK_OUT=$out/wrapper_${mode}_$corner.tsv \
      openroad -no_init -exit tests/handoff/wrapper_ports.tcl > "$out/wrapper_${mode}_$corner.log" 2>&1
    if [ -s "$out/block_${mode}_$corner.tsv" ] && [ -s "$out/wrapper_${mode}_$corner.tsv" ]; then
      "$python" tests/handoff/compare.py $tolerance "$out/block_${mode}_$corner.tsv" \
        "$out/wrapper_${mode}_$corner.tsv" "$mode $corner"
      record $? "$mode $corner port slacks"
    else
      record 1 "$mode $corner port slacks were not timed (see $out/*_${mode}_$corner.log)"
    fi
  done
done

echo "handoff check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
