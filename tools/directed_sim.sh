# CELL AND SRAM MODELS
# Those of the four-state check. Sourced by the directed tests, which define fail().
sram="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
models=(
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for file in "${models[@]}" tests/frd_harness.svh; do
    [ -f "$file" ] || fail "missing $file"
done

# BUILD
# Verilator, because the locked lanes run at about 100 cycles per second in Icarus and the
# cases need 20,000 to 40,000 cycles. The runtime library is built without optimization,
# since its compile is most of the run.
build_bench() {
    local top="$1" out="$2"
    shift 2
    timeout 600 verilator --binary --timing -j 1 --timescale 1ns/1ps +define+FUNCTIONAL \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY -MAKEFLAGS "OPT_FAST=-O0" \
        +incdir+tests --top-module "$top" -Mdir "$out/obj" -o "$top" \
        "${models[@]}" "$@" > "$out/compile.log" 2>&1 || {
        grep -E "%Error" "$out/compile.log" | head -20 || tail -20 "$out/compile.log"
        fail "the testbench does not build"
    }
}

# RUN AND VERDICT
run_bench() {
    local top="$1" out="$2" verdict="$3"
    local status=0
    timeout 120 "$out/obj/$top" > "$out/run.log" 2>&1 || status=$?
    grep -E "^(case|  error|$verdict)" "$out/run.log" || true
    if [ "$status" -eq 124 ]; then
        fail "the simulation ran past 120 s"
    fi
    if grep -q "^$verdict FAIL" "$out/run.log"; then
        exit 1
    fi
    if [ "$status" -ne 0 ]; then
        fail "the simulation exited with status $status"
    fi
    if ! grep -q "^$verdict PASS" "$out/run.log"; then
        fail "the simulation ended without a verdict"
    fi
}
