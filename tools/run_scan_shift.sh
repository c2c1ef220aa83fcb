#!/usr/bin/env bash
# usage: run_scan_shift.sh NETLIST OUTDIR
set -euo pipefail

netlist="$1"
out="$2"
mkdir -p "$out"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# With zero-delay cells a flop behind a longer branch of the clock tree would see its
# neighbour's new Q on the same edge. A run-time copy of the cell models gives every
# flop output 0.1 ns, which is far below the shift period.
sed 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$out/cells.v"
if ! grep -q 'buf #0.1 (Q, ' "$out/cells.v"; then
    echo "SCAN FAIL: the cell models have no flop output to delay"
    exit 1
fi

flops=$(grep -cE '^\s*sg13g2_sdf\w+ ' "$netlist" || true)
if [ "$flops" -eq 0 ]; then
    echo "SCAN FAIL: no scan flops in $netlist"
    exit 1
fi

iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/scan.vvp" \
    "$cells/sg13g2_udp.v" "$out/cells.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$netlist" tools/scan_shift_tb.sv > "$out/compile.log" 2>&1 || {
    tail -20 "$out/compile.log"
    echo "SCAN FAIL: the netlist does not build"
    exit 1
}
timeout 1200 vvp -n "$out/scan.vvp" "+flops=$flops" > "$out/run.log" 2>&1 || true
grep -E '^(chain|SCAN)' "$out/run.log" || true
if grep -q "SCAN FAIL" "$out/run.log" || ! grep -q "^SCAN PASS" "$out/run.log"; then
    exit 1
fi
