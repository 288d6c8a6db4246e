#!/usr/bin/env bash
# usage: tests/antenna_strict/run.sh GDS OUT [LIMIT]
# A stricter reading of the kit's antenna rule on a final GDS. The kit's deck
# exempts a gate's net from the metal ratio as soon as any diode area (a
# driver's drain or an antenna diode) lies on the net, even where only a
# higher metal joins that diode to the gate. Here a diode counts at a metal
# level only if the metal up to that level joins it, as during manufacture.
# The deck is written into OUT from the kit's own antenna deck under
# $PDK_ROOT by three substitutions; no kit file is kept in the repository.
# Fails if the deck cannot run, if a substitution does not apply, or if any
# gate's cumulative ratio is over LIMIT (the rule's 200 by default).
set -uo pipefail
cd "$(dirname "$0")/../.."

gds=$1
out=$2
limit=${3:-200}
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() { echo "antenna strict: $1"; echo "antenna strict: 0 passed, 1 failed"; exit 1; }
[ -f "$gds" ] || fail "no GDS $gds"
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in the kit"
command -v klayout > /dev/null || fail "klayout is not installed"
mkdir -p "$out"
rm -f "$out/strict.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
# each substitution must have changed the deck, or the reading is the kit's own
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>')
[ "$changed" -ge 4 ] || fail "the deck did not take the substitutions ($changed lines changed)"
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell=adm \
    -rd report="$(realpath "$out")/strict.lyrdb" > "$out/klayout.log" 2>&1 \
    || { tail -5 "$out/klayout.log"; fail "klayout stopped"; }
python3 tests/antenna_strict/report.py "$out/strict.lyrdb" "$limit"
