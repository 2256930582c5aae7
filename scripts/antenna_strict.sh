#!/bin/bash
# The kit's antenna deck with a protection diode counted only where the net itself has one: the kit's own deck
# passes a net whose driver only a higher metal joins. The deck is edited into a copy in the output folder at run
# time. Fails on any marker, on a deck that no longer takes the edits, and on a run that writes no report.
#   scripts/antenna_strict.sh GDS TOP OUT_DIR
set -u
gds=$1
top=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# The deck reads relative paths from the layout's folder.
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
edits=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>')
if [ "$edits" -ne 4 ]; then
  echo "FAIL antenna-strict: the kit's deck took $edits of the 4 edited lines"
  exit 1
fi

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/antenna.lyrdb" ]; then
  echo "FAIL antenna-strict: the deck ended with $status and no report (see $out/antenna.log)"
  exit 1
fi

$PYTHON_EXE - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
rules = [category.findtext("name") for category in root.iter("category")]
counts = {}
for item in root.iter("item"):
    name = item.findtext("category").strip("'")
    counts[name] = counts.get(name, 0) + 1
if not rules:
    print("FAIL antenna-strict: the report names no rule")
    sys.exit(1)
for name, count in sorted(counts.items()):
    print(f"antenna-strict: {name} {count} markers")
total = sum(counts.values())
print(f"antenna-strict: {total} markers over {len(rules)} rules")
sys.exit(1 if total else 0)
PY
