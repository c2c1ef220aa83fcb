#!/usr/bin/env bash
# usage: run_xcheck.sh OUTDIR [NETLIST]
set -euo pipefail

out="$1"
netlist="${2:-}"
mkdir -p "$out"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

if [ -n "$netlist" ]; then
    design=("$netlist")
else
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "${design[@]}" tests/xcheck_tb.sv > "$out/compile.log" 2>&1 || {
    tail -20 "$out/compile.log"
    echo "XCHECK FAIL: the four-state model does not build"
    exit 1
}
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep "XCHECK" "$out/run.log" | tail -5
if grep -q "XCHECK FAIL" "$out/run.log" || ! grep -q "^XCHECK PASS" "$out/run.log"; then
    exit 1
fi
