#!/usr/bin/env bash
# the CI steps in order; each one runs even when an earlier one failed
set -uo pipefail
cd "$(dirname "$0")/.."
passed=0
failed=0
listed=0
failed_steps=()
listed_steps=()
# a step of the project's own whose miss stands in signoff/pending under its key
# is reported as a listed miss and does not fail the run
pending_key() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}
step() {
  local key=$1
  local name=$2
  shift 2
  echo "=== ci step: $name"
  if "$@"; then
    passed=$((passed + 1))
  elif [ -n "$key" ] && pending_key "$key"; then
    listed=$((listed + 1))
    listed_steps+=("$name ($key)")
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}
step_signoff() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && ! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" "$log"
}
mkdir -p build/ci
variant=${FLOW_VARIANT:-$(sed -n 's/^FLOW_VARIANT ?= //p' Makefile)}

step "" "sign-off lock, design, bench, coverage and mutants" step_signoff build/ci/bench.log run signoff/adm.toml --only lock,design,bench,coverage,mutants
step reset_xcheck "four-state reset simulation" make --no-print-directory check_reset
step "" "forwarding latency" make --no-print-directory check_latency
step "" "flow through global placement" make --no-print-directory place
step check_placed "placed design against constraints and supplies" make --no-print-directory check_placed
step "" "early sign-off on the placed database" step_signoff build/ci/early.log run signoff/adm.toml --early build/flow/results/ihp-sg13g2/adm/$variant/3_place.odb
step check_floorplan "floorplan check" make --no-print-directory check_floorplan
step check_scan "scan check" make --no-print-directory check_scan
step "" "SRAM diode check and script on the placed database" bash tests/macro_diodes_placed.sh build/flow/results/ihp-sg13g2/adm/$variant/3_place.odb
step "" "scan shift simulation on the placed netlist" make --no-print-directory check_scan_shift
step tst_se_change "scan load, capture and unload on the placed netlist" make --no-print-directory check_scan_capture

for name in "${listed_steps[@]}"; do
  echo "ci: listed miss, see signoff/pending: $name"
done
for name in "${failed_steps[@]}"; do
  echo "ci: failed step: $name"
done
echo "ci: $listed listed misses"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
