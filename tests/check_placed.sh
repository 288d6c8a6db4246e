#!/usr/bin/env bash
# the placed design in every mode: no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro, no unconnected supply
set -uo pipefail
cd "$(dirname "$0")/.."
odb=${PLACED_ODB:-build/flow/results/ihp-sg13g2/adm/c2/3_place.odb}
out=build/check_placed
mkdir -p "$out"
passed=0
failed=0
for mode in func shift capture; do
  log="$out/$mode.log"
  PLACED_ODB="$odb" CHECK_MODE="$mode" SDC_DIR="${SDC_DIR:-constraints}" \
    openroad -no_init -exit -no_splash -threads 4 tests/check_placed.tcl >"$log" 2>&1
  status=$?
  # check_setup and read_sdc report their findings as warnings
  findings=$(grep -E "^Warning|not found|unconstrained|^FAIL|^Error|\[ERROR" "$log" | grep -v "STA-1010" || true)
  if [ $status -ne 0 ] || [ -n "$findings" ] || ! grep -q "^check_placed: mode $mode, 0 failures" "$log"; then
    echo "check_placed: mode $mode failed (log $log)"
    echo "$findings" | head -20
    failed=$((failed + 1))
  else
    echo "check_placed: mode $mode clean"
    passed=$((passed + 1))
  fi
done
echo "check_placed: $passed passed, $failed failed"
[ $failed -eq 0 ]
