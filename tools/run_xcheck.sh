#!/usr/bin/env bash
# usage: run_xcheck.sh OUTDIR [NETLIST]
set -euo pipefail

out="$1"
netlist="${2:-}"
mkdir -p "$out"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

models="$cells/sg13g2_stdcell.v"
if [ -n "$netlist" ]; then
    design=("$netlist")
    # With zero-delay cells a flop behind a longer branch of the clock tree sees the reset
    # synchronizer's new Q on the same edge, one cycle early or late by chance. As in the
    # scan-shift run, a run-time copy of the cell models gives every flop output 0.1 ns.
    models="$out/cells.v"
    sed 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$models"
    if ! grep -q 'buf #0.1 (Q, ' "$models"; then
        echo "XCHECK FAIL: the cell models have no flop output to delay"
        exit 1
    fi
else
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
    "$cells/sg13g2_udp.v" "$models" \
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
