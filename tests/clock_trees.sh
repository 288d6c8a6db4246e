#!/usr/bin/env bash
# usage: tests/clock_trees.sh [DATABASE [PARASITICS_DIR [OUT_DIR]]]
set -uo pipefail
cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

database=${1:-build/flow/results/ihp-sg13g2/adm/rel/6_final.odb}
parasitics=${2:-build/signoff/adm-func/parasitics}
out=${3:-build/clock_trees}
mkdir -p "$out"
table=$out/clock_trees.tsv
rm -f "$table"

passed=0
failed=0
for session in func:slow_1p08V_125C func:typ_1p20V_25C func:fast_1p32V_m40C shift:slow_1p08V_125C shift:fast_1p32V_m40C; do
  mode=${session%%:*}
  corner=${session#*:}
  log=$out/${mode}_$corner.log
  CLOCK_ODB=$database CLOCK_SPEF=$parasitics/$corner.spef CLOCK_CORNER=$corner \
    CLOCK_SDC=constraints/$mode.sdc CLOCK_TABLE=$out/${mode}_$corner.tsv \
    openroad -no_init -no_splash -exit -threads 2 tests/clock_trees.tcl > "$log" 2>&1
  status=$?

  problems=$(grep -E "^\[ERROR|^Error" "$log" | head -5)
  if [ $status -ne 0 ] || [ -n "$problems" ] || ! grep -q "^clock_trees: table in" "$log"; then
    grep -E "^clock_trees: FAIL" "$log"
    [ -n "$problems" ] && echo "$problems"
    echo "clock_trees: $mode $corner failed (log $log)"
    failed=$((failed + 1))
    continue
  fi
  if [ -f "$table" ]; then
    tail -n +2 "$out/${mode}_$corner.tsv" >> "$table"
  else
    cp "$out/${mode}_$corner.tsv" "$table"
  fi
  echo "clock_trees: $mode $corner"
  sed -n '/^clock  *tree/,/^clock_trees: table/p' "$log" | grep -v -E "^clock_trees:|^\[WARNING"
  passed=$((passed + 1))
done

echo "clock_trees: table in $table"
echo "clock_trees: $passed passed, $failed failed"
[ $failed -eq 0 ]
