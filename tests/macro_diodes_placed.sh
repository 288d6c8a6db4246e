#!/usr/bin/env bash
# usage: tests/macro_diodes_placed.sh DATABASE
# on a placed database, before the flow's diodes: the check must fail at
# every pin, and pass once the flow's diode script has run on it
set -uo pipefail
cd "$(dirname "$0")/.."

database=$1
[ -f "$database" ] || { echo "macro diodes placed: no database $database"; exit 1; }
before=$(openroad -no_init -exit -db "$database" tests/macro_diodes.tcl 2>&1)
before_status=$?
after=$(MACRO_DIODES_ADD=1 openroad -no_init -exit -db "$database" tests/macro_diodes.tcl 2>&1)
after_status=$?
echo "$before" | grep "^macro diodes: [0-9]* pins"
echo "$after" | grep "^macro diodes: [0-9]* \(pins\|added\)"
if ! echo "$before" | grep -q "^macro diodes: \([1-9][0-9]*\) pins, \1 without a diode"; then
  echo "macro diodes placed: the check did not fail at every pin before the diodes"
  exit 1
fi
if [ $before_status -eq 0 ] || [ $after_status -ne 0 ] || ! echo "$after" | grep -q "^macro diodes: 1 passed"; then
  echo "macro diodes placed: the check did not pass once the diodes were added"
  exit 1
fi
echo "macro diodes placed: fails without the diodes, passes with them"
