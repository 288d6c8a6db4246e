#!/usr/bin/env bash
# the check must fail on an RTL copy in which tst_mbist_fail loses its reset
set -uo pipefail
cd "$(dirname "$0")/../.."
bad=build/reset_xcheck_bad
rm -rf "$bad"
cp -r rtl "$bad"
sed -i 's/^\( *\)tst_mbist_fail <= 1.b0;$/\1tst_mbist_fail <= tst_mbist_fail;/' "$bad/mbist.v"
if RTL_DIR="$bad" bash tests/reset_xcheck/run.sh >/dev/null 2>&1; then
  echo "reset_xcheck_bad: 0 passed, 1 failed (the bad input was not caught)"
  exit 1
fi
echo "reset_xcheck_bad: 1 passed, 0 failed (the bad input was caught)"
