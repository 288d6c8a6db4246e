#!/usr/bin/env bash
# usage: tests/macro_diodes_bad_input.sh DATABASE
# the diode check must fail once the diode of one SRAM input is taken away
set -uo pipefail
cd "$(dirname "$0")/.."

database=$1
[ -f "$database" ] || { echo "macro diodes bad input: no database $database"; exit 1; }
log=$(MACRO_DIODES_BAD=1 openroad -no_init -exit -db "$database" tests/macro_diodes.tcl 2>&1)
status=$?
echo "$log" | grep "^macro diodes:"
if [ $status -ne 0 ] && echo "$log" | grep -q "bad input, .* removed" \
   && echo "$log" | grep -q "^macro diodes: no diode within"; then
  echo "macro diodes bad input: caught"
  exit 0
fi
echo "macro diodes bad input: not caught"
exit 1
