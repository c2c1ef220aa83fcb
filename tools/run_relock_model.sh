#!/usr/bin/env bash
set -euo pipefail

patch_file="${RELOCK_MODEL_PATCH:-}"
if [ -n "$patch_file" ]; then
    patch_file="$(realpath -m "$patch_file")"
fi
cd "$(dirname "$0")/.."
out="${1:-build/relock-model}"

fail() {
    echo "RELOCK_MODEL FAIL: $1"
    exit 1
}

mkdir -p "$out"
rm -rf "$out/compile.log" "$out/run.log" "$out/patch.log" "$out/obj"

source tools/directed_sim.sh
for file in design.json model/frd_model_pkg.sv tests/frd_lane_judge.svh tests/relock_model_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# DESIGN FILES
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#design[@]}" -gt 0 ] || fail "design.json lists no RTL files"

# The patched copy keeps the rtl/ layout, so the patch applies with -p1 as written
# against the checkout.
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "missing patch $patch_file"
    copy="$out/patched"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    patch -s -p1 -d "$copy" --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1 \
        || { cat "$out/patch.log"; fail "patch $patch_file does not apply to rtl/"; }
    design=("${design[@]/#/$copy/}")
    echo "running on rtl/ with $patch_file applied"
fi
for file in "${design[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

build_bench relock_model_tb "$out" "${design[@]}" model/frd_model_pkg.sv tests/relock_model_tb.sv
run_bench relock_model_tb "$out" RELOCK_MODEL
