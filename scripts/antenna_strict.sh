#!/usr/bin/env bash
# Usage: antenna_strict.sh GDS OUT_DIR
set -euo pipefail
gds=$1
out=$(realpath -m "$2")
[ -f "$gds" ] || { echo "ANTENNA STRICT FAIL: no GDS at $gds"; exit 1; }
mkdir -p "$out"

# STRICT DECK
# The kit's deck counts a net as protected once any diode joins it, even where
# only a higher metal makes the join. This copy counts a diode only on the
# layers that reach it, so the SRAM inputs' antennas show.
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
grep -q '"d" => diode' "$out/strict.drc" || { echo "ANTENNA STRICT FAIL: the deck edit did not apply"; exit 1; }

timeout 5400 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=gcr_top -rd threads="${ANTENNA_THREADS:-4}" \
  -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1 \
  || { echo "ANTENNA STRICT FAIL: klayout stopped, see $out/klayout.log"; exit 1; }
python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb"
