#!/usr/bin/env bash
# usage: tests/ir_map/run.sh SIGNOFF_FOLDER PICTURE_FOLDER
# maps of the static drop of every supply net from a sign-off run's ir/ output,
# against the slow corner's 1.08 V, on a scale that ends at the drop limit
# (1.6% of 1.08 V)
set -euo pipefail
cd "$(dirname "$0")/../.."

folder=$1/ir
pictures=$2
[ -d "$folder" ] || { echo "ir map: no ir/ folder in $1"; echo "ir map: 0 passed, 1 failed"; exit 1; }
if python3 tests/ir_map/ir_map.py "$folder" "$pictures" 1.08 17.28 600; then
    echo "ir map: 1 passed, 0 failed"
else
    echo "ir map: 0 passed, 1 failed"
    exit 1
fi
