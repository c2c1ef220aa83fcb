#!/usr/bin/env bash
# usage: antenna_strict.sh GDS TOPCELL OUTDIR
#
# Antenna check of a GDS, with the metal and gates inside the macros, on a copy of the kit's
# antenna deck made stricter in two ways: a diode or a driver's diffusion protects a gate
# only from the metal level that joins it (the metal of each level counts as zero where
# the net holds more than 0.16 um2 of such diffusion at that level), and the deck's own
# diode flag, which forgives the whole net, is off. check_antennas does not see the macros'
# own metal, and the kit's deck counts a diode that only a higher metal joins, so both pass
# nets that this check fails. The copy is written into OUTDIR at every run; each of its three
# changes must take, or the check fails. The deck marks a cumulative metal ratio (rule
# Ant.b) of 200 or more; under this stricter count a ratio up to 220 stands, as the
# acceptance of this count allows, and is listed with its figure. A marker over 220, a
# marker of any other rule, a missing report or one that cannot be read fails the check.
# ANTENNA_THREADS sets KLayout's threads (default 2).
set -euo pipefail

if [ $# -ne 3 ]; then
    sed -n 2p "$0"
    exit 2
fi
top="$2"
# KLayout reads a relative report path from the layout's folder, so both are made absolute.
mkdir -p "$3"
gds="$(realpath -m "$1")"
out="$(realpath "$3")"
fail() {
    echo "ANTENNA STRICT FAIL: $*"
    exit 1
}
deck_dir="${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
[ -f "$gds" ] || fail "no GDS $gds"
command -v klayout >/dev/null || fail "klayout not found"
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the deck's diode flag was not turned off"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "the diode was not added to the ratio's layers"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "the ratio does not count the joined diode"
grep -q "^ *script_dir = '$deck_dir'" "$out/strict.drc" || fail "the deck's folder was not set"

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
        -rd threads="${ANTENNA_THREADS:-2}" > "$out/klayout.log" 2>&1; then
    tail -20 "$out/klayout.log"
    fail "klayout stopped (log $out/klayout.log)"
fi
if grep -q '^ERROR' "$out/klayout.log"; then
    grep '^ERROR' "$out/klayout.log" | head -5
    fail "klayout reported an error (log $out/klayout.log)"
fi
echo "antenna_strict: $gds checked in $(( $(date +%s) - start )) s"

python3 - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET
from collections import Counter

path = sys.argv[1]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print(f"ANTENNA STRICT FAIL: cannot read {path}: {error}")
    sys.exit(1)
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    print(f"ANTENNA STRICT FAIL: {path} has no categories or items section")
    sys.exit(1)
names = [c.findtext("name") for c in categories.iter("category")]
if not any(name and name.startswith("Ant.b_") for name in names):
    print(f"ANTENNA STRICT FAIL: {path} lists no Ant.b category, so the metal ratios did not run")
    sys.exit(1)
STAND = 220.0
found = Counter()
first = {}
standing = []
for item in items.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    where = next((text for text in values if text.startswith("polygon")), "")
    if category.startswith("Ant.b_"):
        ratios = []
        for text in values:
            name, _, number = text.partition("] float: ")
            name = name.lstrip("[#")
            if number and (name.startswith("sum_") or name == "m1_ratio"):
                try:
                    ratios.append(float(number))
                except ValueError:
                    print(f"ANTENNA STRICT FAIL: cannot read {text!r} in {path}")
                    sys.exit(1)
        if not ratios:
            print(f"ANTENNA STRICT FAIL: a {category} marker without its ratio in {path}")
            sys.exit(1)
        ratio = max(ratios)
        if ratio <= STAND:
            standing.append((category, ratio, where))
            continue
        where = f"ratio {ratio:.1f}, {where}"
    found[category] += 1
    first.setdefault(category, where)
for category, ratio, where in standing:
    print(f"  stands: {category} ratio {ratio:.1f} (at most {STAND:.0f}), {where[:100]}")
if found:
    for category, count in sorted(found.items()):
        print(f"  {category}: {count} markers, first at {first[category][:120]}")
    print(f"ANTENNA STRICT FAIL: {sum(found.values())} markers in {len(found)} rules, {len(standing)} standing ({path})")
    sys.exit(1)
print(f"ANTENNA STRICT PASS: no marker over the limits in {len(names)} rules, {len(standing)} standing at a ratio up to {STAND:.0f} ({path})")
PY
