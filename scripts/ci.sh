#!/usr/bin/env bash
# CI: every step runs, each is counted, and the last line says how many passed and failed
set -uo pipefail
cd "$(dirname "$0")/.."

# Cores of the sign-off and simulation steps; the layout stages keep the flow's own THREADS, which the recorded runs
# use, so that CI places exactly as they do.
threads=${CI_JOBS:-8}
half=$(( threads > 1 ? threads / 2 : 1 ))
passed=0
failed=0
failures=""
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
    tail -n 12 "build/ci/$name.log"
}

verdict() {
    # signoff exits 0 on PARTIAL; anything but a PARTIAL or PASS verdict line fails the step
    grep -qE '^SIGNOFF (PASS|PARTIAL)' "$1"
}

signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@"
    if ! verdict "build/ci/$name.log"; then
        if ! echo "$failures" | grep -qw "$name"; then
            passed=$((passed - 1))
            failed=$((failed + 1))
            failures="$failures $name"
        fi
        echo "=== $name: no PARTIAL or PASS verdict"
    fi
}

# Model, programs and RTL-level checks
step model_selftest python3 tests/test_model.py
step programs_current python3 model/gen_cases.py --check
signoff_step signoff_function signoff/cabimas_a.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_function -j "$threads"
step lanes3_sim env THREADS="$half" scripts/sim_lanes3.sh
step xprop_rtl scripts/check_xprop.sh
step antenna_selftest make check-antennas-self-test

# Flow through global placement of both revisions, then the floorplan and scan targets, at the flow's thread
# count.
step flow_gplace make -j2 flow-ci
step floorplan_targets make check-floorplan-ci
step resets_synth make check-resets RESET_NETLISTS=build/cabimas_a/1_synth.v
step spares_gplace make check-spares CHECK_DB_A=build/cabimas_a/4_gplace.odb CHECK_DB_B=build/cabimas_b/4_gplace.odb SPARES_TAKEN=
signoff_step early_a signoff/cabimas_a.toml --early build/cabimas_a/4_gplace.odb --out build/signoff/ci_early_a \
    -j "$threads"
signoff_step early_b signoff/cabimas_b.toml --early build/cabimas_b/4_gplace.odb --out build/signoff/ci_early_b \
    -j "$threads"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
