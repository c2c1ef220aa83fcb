#!/usr/bin/env bash
# usage: eco_src.sh FROM PATCH OUT
# Copies the sources of a revision (the repository root for the base) to OUT, applies an
# ECO's patch there, and points OUT/design.json at the copy.
set -euo pipefail

from="$1"
patch="$2"
out="$3"

rm -rf "$out.new"
mkdir -p "$out.new"
for dir in rtl model tb doc; do
    cp -r "$from/$dir" "$out.new/$dir"
done
# A copy keeps its design.json as patched in design.json.in, for the next ECO's patch.
if [ -f "$from/design.json.in" ]; then
    cp "$from/design.json.in" "$out.new/design.json"
else
    cp "$from/design.json" "$out.new/design.json"
fi
if ! patch -p1 --no-backup-if-mismatch -d "$out.new" < "$patch"; then
    echo "eco_src: $patch does not apply to $from"
    exit 1
fi
cp "$out.new/design.json" "$out.new/design.json.in"

# The copy's own files are named from the repository root, the flow and spec stay shared.
python3 - "$out.new/design.json" "$out" <<'PY'
import json, sys
path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
design = json.load(open(path))
design["files"] = [prefix + f for f in design["files"]]
bench = design["bench"]
bench["files"] = [prefix + f for f in bench["files"]]
bench["inc"] = [prefix + f for f in bench["inc"]]
design["model"] = prefix + design["model"]
json.dump(design, open(path, "w"), indent=2)
PY
rm -rf "$out"
mv "$out.new" "$out"
