#!/usr/bin/env bash
# check_placed must fail when the constraints leave the downstream port unconstrained
# and name a port that does not exist
set -uo pipefail
cd "$(dirname "$0")/.."
bad=build/check_placed_bad/constraints
rm -rf "$bad"
mkdir -p "$bad"
cp constraints/* "$bad/"
for mode in func shift capture; do
  sed -i 's|^source constraints/common.tcl|source build/check_placed_bad/constraints/common.tcl|' "$bad/$mode.sdc"
done
sed -i '/dn_rx_\*\]/d; /dn_tx_\*\]/d' "$bad/func.sdc"
echo 'set_false_path -from [get_ports no_such_port]' >> "$bad/func.sdc"
if SDC_DIR="$bad" bash tests/check_placed.sh; then
  echo "check_placed_bad: 0 passed, 1 failed (the bad constraints were not caught)"
  exit 1
fi
echo "check_placed_bad: 1 passed, 0 failed (the bad constraints were caught)"
