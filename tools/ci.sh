#!/usr/bin/env bash
# usage: ci.sh  (from the repository root; make ci)
set -uo pipefail

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (log: $out/$name.log)"
        tail -25 "$out/$name.log"
    fi
}

run_signoff() {
    local log="$1"
    shift
    # signoff exits 0 on PARTIAL; only a PARTIAL or PASS verdict passes the step
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    test "$status" -eq 0 && grep -Eq '^SIGNOFF (PARTIAL|PASS)' "$log"
}

expect_failure() {
    ! "$@"
}

# A broken copy must fail with the given reason, not on a build error.
expect_failure_with() {
    local pattern="$1"
    shift
    local text
    if text=$("$@" 2>&1); then
        echo "$text"
        echo "expected a failure matching '$pattern', but the check passed"
        return 1
    fi
    echo "$text"
    echo "$text" | grep -Eq "$pattern"
}

# A check that must pass with the given line.
expect_pass_with() {
    local pattern="$1"
    shift
    local text
    if ! text=$("$@" 2>&1); then
        echo "$text"
        echo "expected a pass with '$pattern', but the check failed"
        return 1
    fi
    echo "$text"
    echo "$text" | grep -Eq "$pattern"
}

# A damaged copy must fail on the named item of the check, not on anything else: the
# command must exit non-zero and print "FAIL ITEM".
expect_item_failure() {
    local item="$1"
    shift
    local text
    if text=$("$@" 2>&1); then
        echo "$text"
        echo "expected a failure of $item, but the check passed"
        return 1
    fi
    echo "$text"
    echo "$text" | grep -Eq "^FAIL +$item( |\$)"
}

# FUNCTION
step function run_signoff "$out/function.txt" signoff/frd.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function
step xcheck tools/run_xcheck.sh "$out/xcheck"
step enable_marker tools/run_enable_marker.sh "$out/enable-marker"
step enable_marker_late expect_failure_with "^ENABLE_MARKER FAIL: lane 0 offset -?[0-9]+: locked one marker late" \
    env ENABLE_MARKER_PATCH=tests/cases/enable_marker_late.patch tools/run_enable_marker.sh "$out/enable-marker-late"
step relock_model tools/run_relock_model.sh "$out/relock-model"
step relock_model_stale expect_failure_with "^RELOCK_MODEL FAIL: lane 0, stop after channel [0-2], lock [4-6] cycles after channel 0: the sample of cycle [0-9]+ \(channel [0-2]\) used the model from before the update of cycle [0-9]+" \
    env RELOCK_MODEL_PATCH=tests/cases/relock_no_forwarding.patch tools/run_relock_model.sh "$out/relock-model-stale"
step relock_model_gate_short expect_failure_with "^RELOCK_MODEL FAIL: lane 0, stop after channel [0-2], lock [4-6] cycles after channel 0: the sample of cycle [0-9]+ \(channel [0-2]\) (gave tone0_freq [0-9a-f]+, expected [0-9a-f]+|used the model from before the update of cycle [0-9]+)" \
    env RELOCK_MODEL_PATCH=tests/cases/bypass_gate_short.patch tools/run_relock_model.sh "$out/relock-model-gate-short"
step cal_hold tools/run_cal_hold.sh "$out/cal-hold"
step cal_hold_renewed expect_failure_with "^CAL_HOLD FAIL: lane 0: the write to CAL0\[0\] (took [0-9]+ wait states|was still waiting after [0-9]+ wait states) during a run of 400 markers" \
    env CAL_HOLD_PATCH=tests/cases/cal_hold_renewed.patch tools/run_cal_hold.sh "$out/cal-hold-renewed"

# ECO REVISIONS
# The patched sources of revisions B, C and D, with their bench against their own model.
step eco_sources make eco1-src eco2-src eco3-src
step function_eco1 run_signoff "$out/function_eco1.txt" signoff/frd_eco1.toml --only lock,design,bench --out build/ci/signoff-eco1
step function_eco2 run_signoff "$out/function_eco2.txt" signoff/frd_eco2.toml --only lock,design,bench --out build/ci/signoff-eco2
step function_eco3 run_signoff "$out/function_eco3.txt" signoff/frd_eco3.toml --only lock,design,bench --out build/ci/signoff-eco3
step hold_edge tools/run_hold_edge.sh "$out/hold-edge"
step hold_edge_late expect_failure_with "^HOLD_EDGE FAIL: lane 0, case [0-9]+ \(set HOLD0\): .* used the normal update where HOLD0 applies" \
    env HOLD_EDGE_PATCH=tests/cases/hold_edge_late.patch tools/run_hold_edge.sh "$out/hold-edge-late"

# 150 MHZ GRADE
# Revision A's RTL with clk at 6.666 ns: its design file, its bench at that period, and its
# abstract, which must be A's.
step grade_design tools/check_grade_design.py design.json designs/frd_150.json 6.666
sed 's#"rtl/frd_cordic.sv",##' designs/frd_150.json > "$out/grade_damaged.json"
step grade_design_damaged expect_failure_with "^GRADE DESIGN FAIL: files differs" tools/check_grade_design.py design.json "$out/grade_damaged.json" 6.666
step function_g150 run_signoff "$out/function_g150.txt" signoff/frd_150.toml --only lock,design,bench --out build/ci/signoff-g150
step grade_lef tools/check_grade_lef.sh views/A/frd.lef views/G150/frd.lef
sed 's/RECT  1926.14 0 1926.34 0.72 ;/RECT  1926.62 0 1926.82 0.72 ;/' views/G150/frd.lef > "$out/grade_damaged.lef"
step grade_lef_damaged expect_failure_with "^GRADE LEF FAIL: .* differs" tools/check_grade_lef.sh views/A/frd.lef "$out/grade_damaged.lef"

# ECO 1 RESERVE
# The check that A's signoff target runs on the final stage's table, here on tables written
# for the test: one that keeps the reserve, one short of it, one without the row.
step eco_reserve tools/check_eco_reserve.py tests/cases/stages_reserve_kept.csv
step eco_reserve_short expect_failure_with "^ECO RESERVE FAIL: E5 low bits keep 0.413 ns, below the reserve of 1.000 ns" \
    tools/check_eco_reserve.py tests/cases/stages_reserve_short.csv
step eco_reserve_missing expect_failure_with "^ECO RESERVE FAIL: .* has 0 rows E5_low_bits" \
    tools/check_eco_reserve.py tests/cases/stages_reserve_missing.csv
# The stage gate that the base's placement, tree and repair stages run on their own tables
# (flow/eco_reserve_gate.tcl), on the same tables.
step reserve_gate tclsh tools/reserve_gate.tcl tests/cases/stages_reserve_kept.csv
step reserve_gate_short expect_failure_with "^STAGE GATE FAIL: ECO 1 reserve: stages_reserve_short.csv keeps 0.413 ns at the E5 low bits, below 1.000 ns" \
    tclsh tools/reserve_gate.tcl tests/cases/stages_reserve_short.csv
step reserve_gate_missing expect_failure_with "^STAGE GATE FAIL: ECO 1 reserve: .* has 0 rows E5_low_bits" \
    tclsh tools/reserve_gate.tcl tests/cases/stages_reserve_missing.csv

# STRICT ANTENNA CHECK
# The check that each revision's sign-off target runs on its GDS, here on small layouts
# written for the test: a gate on a large Metal1 plate and on plates sized for ratios of 230
# and 210, of which the first two must fail and the third stand, and the large plate with a
# diode joined on Metal1, which must pass.
python3 tests/cases/antenna_bad_gds.py "$out/antenna_bad.gds" > "$out/antenna_bad_gds.log" 2>&1
python3 tests/cases/antenna_bad_gds.py --ratio 230 "$out/antenna_230.gds" >> "$out/antenna_bad_gds.log" 2>&1
python3 tests/cases/antenna_bad_gds.py --ratio 210 "$out/antenna_210.gds" >> "$out/antenna_bad_gds.log" 2>&1
python3 tests/cases/antenna_bad_gds.py --diode "$out/antenna_diode.gds" >> "$out/antenna_bad_gds.log" 2>&1
step antenna_strict_bad expect_failure_with "^ANTENNA STRICT FAIL: 7 markers in 7 rules, 0 standing" \
    tools/antenna_strict.sh "$out/antenna_bad.gds" antenna_bad "$out/antenna-bad"
step antenna_strict_230 expect_failure_with "^  Ant.b_Metal1: 1 markers, first at ratio 230.0" \
    tools/antenna_strict.sh "$out/antenna_230.gds" antenna_bad "$out/antenna-230"
step antenna_strict_210 expect_pass_with "^ANTENNA STRICT PASS: .* 7 standing" \
    tools/antenna_strict.sh "$out/antenna_210.gds" antenna_bad "$out/antenna-210"
step antenna_strict_diode tools/antenna_strict.sh "$out/antenna_diode.gds" antenna_bad "$out/antenna-diode"

# FLOW THROUGH PLACEMENT
step flow make place THREADS=6
step eco_provisions tclsh tools/check_eco_provisions.tcl build/flow/results/1_synth.v 2
sed -e 's/round_tie/plain_tie/g' -e 's/update_sin_product\[0\]/dropped_bit/g' build/flow/results/1_synth.v > "$out/eco_damaged.v" 2>/dev/null
step eco_provisions_damaged expect_failure tclsh tools/check_eco_provisions.tcl "$out/eco_damaged.v" 2
step floorplan_targets make check-floorplan
DAMAGE_IN=build/flow/floorplan.odb DAMAGE_OUT="$out/outline_damaged.odb" openroad -exit -no_init tests/cases/damage_outline.tcl > "$out/outline_damage.log" 2>&1
step floorplan_damaged expect_item_failure outline_fixed make check-floorplan CHECK_DB="$out/outline_damaged.odb"
DAMAGE_IN=build/flow/place.odb DAMAGE_OUT="$out/spares_damaged.odb" openroad -exit -no_init tests/cases/damage_spares.tcl > "$out/spares_damage.log" 2>&1
step spares_damaged expect_item_failure spare_cells make check-floorplan CHECK_DB="$out/spares_damaged.odb"
DAMAGE_IN=build/flow/place.odb DAMAGE_OUT="$out/diodes_damaged.odb" openroad -exit -no_init tests/cases/damage_diodes.tcl > "$out/diodes_damage.log" 2>&1
step diodes_damaged expect_item_failure macro_diodes make check-floorplan CHECK_DB="$out/diodes_damaged.odb"
step early run_signoff "$out/early.txt" signoff/frd.toml --early build/flow/place.odb --out build/ci/signoff-early

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
