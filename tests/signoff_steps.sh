#!/usr/bin/env bash
# the whole sign-off from a clean checkout: flow to GDS, both sign-off variants,
# then the project's own checks on the final database; every step runs
set -uo pipefail
cd "$(dirname "$0")/.."
variant_name=${FLOW_VARIANT:-c9}
results=build/flow/results/ihp-sg13g2/adm/$variant_name
jobs=${SIGNOFF_JOBS:-7}
final=$results/6_final.odb
passed=0
failed=0
listed=0
failed_steps=()
listed_steps=()
# a step whose miss stands in signoff/pending under its key is a listed miss
pending_key() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}
step() {
  local key=$1
  local name=$2
  shift 2
  echo "=== sign-off step: $name"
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

# SIGNOFF_FROM=signoff starts at the sign-off on the flow results in build/,
# which must come from the same RTL, constraints and flow scripts
if [ "${SIGNOFF_FROM:-flow}" = signoff ]; then
  echo "signoff: flow steps not run, the sign-off takes $final as it stands"
else
  step "" "flow to detailed routing" make --no-print-directory route
  step "" "repairs on the routed database" make --no-print-directory eco
  step "" "finishing and GDS" make --no-print-directory gds
fi

# both variants side by side, each on its own cores
run_variant() {
  signoff run signoff/adm.toml -D variant=$1 -D flow_variant=$variant_name -j "$jobs" --record \
    > build/signoff-$1.log 2>&1
  cat build/signoff-$1.log
  grep -q '^SIGNOFF PASS' build/signoff-$1.log
}
# the GDS under the kit's antenna rule read strictly, on one core beside them
bash tests/antenna_strict/run.sh "$results/6_final.gds" build/antenna_strict_gds > build/antenna_strict_gds.log 2>&1 &
strict_job=$!
run_variant func &
func_job=$!
sleep 60
run_variant shift &
shift_job=$!
step "" "sign-off, variant func" wait $func_job
step "" "sign-off, variant shift" wait $shift_job
for variant in func shift; do
  step "" "IR maps, variant $variant" bash tests/ir_map/run.sh build/signoff/adm-$variant build/ir_map/$variant
done
step "" "IR maps, bad input" bash tests/ir_map/bad_input.sh
step "" "hand-off views" make --no-print-directory handoff FLOW_VARIANT=$variant_name \
  HANDOFF_SIGNOFF=build/signoff/adm-func HANDOFF_SIGNOFF_SHIFT=build/signoff/adm-shift
step "" "hand-off views read back" make --no-print-directory check_handoff FLOW_VARIANT=$variant_name
step "" "four-state reset simulation" make --no-print-directory check_reset
step "" "forwarding latency" make --no-print-directory check_latency
step "" "scan shift on the final netlist" bash tests/scan_shift/run.sh "$final"
step "" "scan shift, bad input" bash tests/scan_shift/bad_input.sh "$final"
step "" "scan load, capture and unload on the final netlist" bash tests/scan_capture/run.sh "$final"
step "" "scan capture, bad input" bash tests/scan_capture/bad_input.sh "$final"
step "" "chains and groups" openroad -no_init -exit -db "$final" tests/check_scan.tcl
step "" "hold-buffer area" env HOLD_DB="$final" openroad -no_init -exit tests/hold_area.tcl
step "" "hold-buffer area, bad input" bash tests/hold_area_bad_input.sh "$final"
step macro_diodes "diodes at the SRAM pins" openroad -no_init -exit -db "$final" tests/macro_diodes.tcl
step "" "diodes at the SRAM pins, bad input" bash tests/macro_diodes_bad_input.sh "$final"
step adm:antenna "antennas with the SRAMs' own ratio" bash tests/antenna_strict/pins.sh "$final" build/antenna_strict
wait_strict() {
  wait $strict_job
  local status=$?
  cat build/antenna_strict_gds.log
  return $status
}
step adm:antenna "antennas on the GDS, strict deck" wait_strict

for name in "${listed_steps[@]}"; do
  echo "signoff: listed miss, see signoff/pending: $name"
done
for name in "${failed_steps[@]}"; do
  echo "signoff: failed step: $name"
done
echo "signoff: $listed listed misses"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
