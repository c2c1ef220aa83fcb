#!/usr/bin/env bash
set -euo pipefail

patch_file="${ENABLE_MARKER_PATCH:-}"
if [ -n "$patch_file" ]; then
    patch_file="$(realpath -m "$patch_file")"
fi
cd "$(dirname "$0")/.."
out="${1:-build/enable-marker}"

fail() {
    echo "ENABLE_MARKER FAIL: $1"
    exit 1
}

mkdir -p "$out"
rm -rf "$out/compile.log" "$out/run.log" "$out/obj"

# MODELS
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
models=(
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for file in "${models[@]}" design.json tests/enable_marker_tb.sv; do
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

# BUILD
# Verilator, because the locked lanes run at about 100 cycles per second in Icarus and the
# cases need some 24,000 cycles. The cell and SRAM models are those of the four-state check.
timeout 600 verilator --binary --timing -j 1 --timescale 1ns/1ps +define+FUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY \
    --top-module enable_marker_tb -Mdir "$out/obj" -o enable_marker \
    "${models[@]}" "${design[@]}" tests/enable_marker_tb.sv > "$out/compile.log" 2>&1 || {
    grep -E "%Error" "$out/compile.log" | head -20 || tail -20 "$out/compile.log"
    fail "the testbench does not build"
}

# RUN
status=0
timeout 120 "$out/obj/enable_marker" > "$out/run.log" 2>&1 || status=$?
grep -E "^(case|  error|ENABLE_MARKER)" "$out/run.log" || true
if [ "$status" -eq 124 ]; then
    fail "the simulation ran past 120 s"
fi
if grep -q "ENABLE_MARKER FAIL" "$out/run.log"; then
    exit 1
fi
if [ "$status" -ne 0 ]; then
    fail "the simulation exited with status $status"
fi
if ! grep -q "^ENABLE_MARKER PASS" "$out/run.log"; then
    fail "the simulation ended without a verdict"
fi
