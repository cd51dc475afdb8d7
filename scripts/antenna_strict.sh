#!/usr/bin/env bash
# Kit antenna deck without diode credit: antenna_strict.sh GDS TOPCELL OUTDIR
set -euo pipefail

gds=$(realpath "$1")
top=$2
mkdir -p "$3"
out=$(realpath "$3")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# The kit's deck clears every ratio of a net that reaches a diode on any layer,
# so a gate joined to its diode only on a higher metal passes. This copy counts
# each layer's area until the diode is connected, as the process charges it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for edit in "{ \"d\" => diode, var =>" "area(d) > 0.16 ? 0 : area(#{var})"; do
  grep -qF "$edit" "$out/strict.drc" || { echo "ANTENNA FAIL: the kit's deck no longer takes the edit '$edit'"; exit 1; }
done

# klayout can exit 0 after a failed run, so only a report written afresh counts
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd log="$out/antenna.log" > "$out/klayout.log" 2>&1 \
  || { echo "ANTENNA FAIL: klayout stopped, see $out/klayout.log"; exit 1; }
[ -s "$out/antenna.lyrdb" ] || { echo "ANTENNA FAIL: no report written"; exit 1; }

# Markers by rule
markers=$(grep -c "<item>" "$out/antenna.lyrdb" || true)
grep -o "<category>[^<]*</category>" "$out/antenna.lyrdb" | sort | uniq -c | sed 's/<[^>]*>//g' || true
if [ "$markers" -ne 0 ]; then
  echo "ANTENNA FAIL: $markers markers in $gds"
  exit 1
fi
echo "ANTENNA PASS: no marker in $gds"
