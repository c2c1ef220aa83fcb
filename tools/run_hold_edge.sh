#!/usr/bin/env bash
set -euo pipefail

fail() {
    echo "HOLD_EDGE FAIL: $1"
    exit 1
}

# OPTIONS
src=""
out=""
while [ $# -gt 0 ]; do
    case "$1" in
        --src)
            [ $# -ge 2 ] || fail "--src needs the revision D source folder"
            src="$(realpath -m "$2")"
            shift 2
            ;;
        --src=*)
            src="$(realpath -m "${1#--src=}")"
            shift
            ;;
        -*)
            fail "unknown option $1 (usage: run_hold_edge.sh [--src DIR] [OUT])"
            ;;
        *)
            out="$(realpath -m "$1")"
            shift
            ;;
    esac
done
patch_file="${HOLD_EDGE_PATCH:-}"
if [ -n "$patch_file" ]; then
    patch_file="$(realpath -m "$patch_file")"
fi
cd "$(dirname "$0")/.."
src="${src:-build/eco3/src}"
if [ -z "$out" ]; then
    out="build/hold-edge"
    if [ -n "$patch_file" ]; then
        out="build/hold-edge/$(basename "$patch_file" .patch)"
    fi
fi

# REVISION D SOURCES
for file in "$src/design.json" "$src/model/frd_model_pkg.sv"; do
    [ -f "$file" ] || fail "missing $file, the revision D sources are not there (make eco3-src creates them)"
done
[ -d "$src/rtl" ] || fail "missing $src/rtl, the revision D sources are not there (make eco3-src creates them)"

mkdir -p "$out"
rm -rf "$out/compile.log" "$out/run.log" "$out/patch.log" "$out/obj"

source tools/directed_sim.sh
[ -f tests/hold_edge_tb.sv ] || fail "missing tests/hold_edge_tb.sv"

# DESIGN FILES
# The copy's design.json names its files from the checkout root, so only the part from
# rtl/ on is kept and put under the folder that was given.
mapfile -t design < <(python3 - "$src/design.json" <<'PY' || true
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name[name.rindex("rtl/"):])
PY
)
[ "${#design[@]}" -gt 0 ] || fail "$src/design.json lists no RTL files"

rtl_root="$src"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "missing patch $patch_file"
    rtl_root="$out/patched"
    rm -rf "$rtl_root"
    mkdir -p "$rtl_root"
    cp -r "$src/rtl" "$rtl_root/rtl"
    patch -s -p1 -d "$rtl_root" --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1 \
        || { cat "$out/patch.log"; fail "patch $patch_file does not apply to $src/rtl"; }
    echo "running on $src/rtl with $patch_file applied"
fi
design=("${design[@]/#/$rtl_root/}")
for file in "${design[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

build_bench hold_edge_tb "$out" "${design[@]}" "$src/model/frd_model_pkg.sv" tests/hold_edge_tb.sv
run_bench hold_edge_tb "$out" HOLD_EDGE
