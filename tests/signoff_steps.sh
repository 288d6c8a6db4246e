#!/usr/bin/env bash
# the whole sign-off from a clean checkout: the flow rebuilds the database of
# release 1.0, the ECO of release 1.1 is applied to it, and that database is
# signed off in both variants and checked by the project's own scripts; every
# step runs
set -uo pipefail
cd "$(dirname "$0")/.."
variant_name=${FLOW_VARIANT:-c3}
results=build/flow/results/ihp-sg13g2/adm/$variant_name
jobs=${SIGNOFF_JOBS:-7}
slip_results=build/flow/results/ihp-sg13g2/adm/slip
final=$slip_results/6_final.odb
passed=0
failed=0
failed_steps=()
step() {
  local name=$1
  shift
  echo "=== sign-off step: $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

step "flow to detailed routing" make --no-print-directory route
step "repairs on the routed database" make --no-print-directory eco
step "finishing and GDS" make --no-print-directory gds
step "release 1.1 ECO on the final database" make --no-print-directory eco_slip

# both variants side by side, each on its own cores
run_variant() {
  signoff run signoff/adm_slip.toml -D variant=$1 -j "$jobs" --record > build/signoff-slip-$1.log 2>&1
  cat build/signoff-slip-$1.log
  grep -q '^SIGNOFF PASS' build/signoff-slip-$1.log
}
run_variant func &
func_job=$!
sleep 60
run_variant shift &
shift_job=$!
step "sign-off, variant func" wait $func_job
step "sign-off, variant shift" wait $shift_job
for variant in func shift; do
  step "IR maps, variant $variant" bash tests/ir_map/run.sh build/signoff/adm_slip-$variant build/ir_map/$variant
done
step "IR maps, bad input" bash tests/ir_map/bad_input.sh
step "hand-off views" make --no-print-directory handoff FLOW_VARIANT=slip \
  HANDOFF_SIGNOFF=build/signoff/adm_slip-func HANDOFF_SIGNOFF_SHIFT=build/signoff/adm_slip-shift
step "hand-off views read back" make --no-print-directory check_handoff FLOW_VARIANT=slip
step "four-state reset simulation" env RTL_DIR=build/eco_slip/rtl make --no-print-directory check_reset
step "forwarding latency" env RTL_DIR=build/eco_slip/rtl make --no-print-directory check_latency
step "scan shift on the final netlist" bash tests/scan_shift/run.sh "$final"
step "scan shift, bad input" bash tests/scan_shift/bad_input.sh "$final"
step "scan load, capture and unload on the final netlist" bash tests/scan_capture/run.sh "$final"
step "scan capture, bad input" bash tests/scan_capture/bad_input.sh "$final"
step "chains and groups" openroad -no_init -exit -db "$final" tests/check_scan.tcl
step "hold-buffer area" env HOLD_DB="$final" openroad -no_init -exit tests/hold_area.tcl
step "hold-buffer area, bad input" bash tests/hold_area_bad_input.sh "$final"

for name in "${failed_steps[@]}"; do
  echo "signoff: failed step: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
