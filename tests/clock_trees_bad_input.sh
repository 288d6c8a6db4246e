#!/usr/bin/env bash
# usage: tests/clock_trees_bad_input.sh [FINAL_DATABASE [PLACED_DATABASE [PARASITICS_DIR]]]
set -uo pipefail
cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

final=${1:-build/flow/results/ihp-sg13g2/adm/rel/6_final.odb}
placed=${2:-build/flow/results/ihp-sg13g2/adm/rel/3_place.odb}
parasitics=${3:-build/signoff/adm-func/parasitics}
out=${CLOCK_BAD_DIR:-build/clock_trees_bad}
mkdir -p "$out"

passed=0
failed=0
# each case must end non-zero with the message given
expect() {
  local name=$1 message=$2
  shift 2
  env CLOCK_CORNER=slow_1p08V_125C CLOCK_SDC=constraints/func.sdc CLOCK_TABLE="$out/$name.tsv" "$@" \
    openroad -no_init -no_splash -exit -threads 2 tests/clock_trees.tcl > "$out/$name.log" 2>&1
  local status=$?
  grep "^clock_trees: FAIL" "$out/$name.log"
  if [ $status -ne 0 ] && grep -q "^clock_trees: FAIL .*$message" "$out/$name.log"; then
    echo "clock_trees_bad: $name caught"
    passed=$((passed + 1))
  else
    echo "clock_trees_bad: $name not caught (exit $status, log $out/$name.log)"
    failed=$((failed + 1))
  fi
}

expect missing_database "cannot read" CLOCK_ODB="$out/missing.odb" CLOCK_SPEF=
expect before_tree "has no buffer" CLOCK_ODB="$placed" CLOCK_SPEF=
expect wrong_clock "no clock clk_main" CLOCK_ODB="$final" CLOCK_SPEF="$parasitics/slow_1p08V_125C.spef" CLOCK_NAMES=clk_main

# the run script itself must stop on a database it cannot read
if bash tests/clock_trees.sh "$out/missing.odb" "$parasitics" "$out/run" > "$out/run.log" 2>&1; then
  echo "clock_trees_bad: run script passed on a missing database"
  failed=$((failed + 1))
else
  tail -1 "$out/run.log"
  echo "clock_trees_bad: run script stopped"
  passed=$((passed + 1))
fi

echo "clock_trees_bad: $passed passed, $failed failed"
[ $failed -eq 0 ]
