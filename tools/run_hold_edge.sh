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

# MODELS
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
models=(
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for file in "${models[@]}" tests/hold_edge_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done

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

# BUILD
# The runtime library is built without optimization, because its compile is most of the
# run and the simulation itself takes under a second.
timeout 600 verilator --binary --timing -j 1 --timescale 1ns/1ps +define+FUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY -MAKEFLAGS "OPT_FAST=-O0" \
    --top-module hold_edge_tb -Mdir "$out/obj" -o hold_edge \
    "${models[@]}" "${design[@]}" "$src/model/frd_model_pkg.sv" tests/hold_edge_tb.sv \
    > "$out/compile.log" 2>&1 || {
    grep -E "%Error" "$out/compile.log" | head -20 || tail -20 "$out/compile.log"
    fail "the testbench does not build"
}

# RUN
status=0
timeout 120 "$out/obj/hold_edge" > "$out/run.log" 2>&1 || status=$?
grep -E "^(case|  error|HOLD_EDGE)" "$out/run.log" || true
if [ "$status" -eq 124 ]; then
    fail "the simulation ran past 120 s"
fi
if grep -q "^HOLD_EDGE FAIL" "$out/run.log"; then
    exit 1
fi
if [ "$status" -ne 0 ]; then
    fail "the simulation exited with status $status"
fi
if ! grep -q "^HOLD_EDGE PASS" "$out/run.log"; then
    fail "the simulation ended without a verdict"
fi
