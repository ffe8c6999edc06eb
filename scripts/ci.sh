#!/bin/bash
# runs every landing check in turn and ends with the count of passed and failed steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

signoff_verdict() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

mkdir -p build/ci

step model python3 tests/model/run.py
step front make front-bench
step function signoff_verdict build/ci/function.log signoff/lagan_mod.toml --only "${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}"
step place make place
step floorplan make floorplan-check
step chains make scan chain-clocks CHAIN_DEF=build/lagan_mod/5_scan.def CHAIN_NAME=lagan_mod_stitched
step early signoff_verdict build/ci/early.log signoff/lagan_mod.toml --early build/lagan_mod/4_place.def
step equivalence make equivalence
step eco-source make eco-source
step eco-function signoff_verdict build/ci/eco_function.log signoff/lagan_mod_eco.toml --only "${SIGNOFF_ECO_FUNCTION:-lock,design,bench}"
step metal-source make metal-source
step metal-function signoff_verdict build/ci/metal_function.log signoff/lagan_mod_metal.toml --only "${SIGNOFF_METAL_FUNCTION:-lock,design,bench}"
step grade-design make GRADE=98m design-file
step grade-function signoff_verdict build/ci/grade_function.log signoff/lagan_mod_98m.toml --only "${SIGNOFF_GRADE_FUNCTION:-lock,design,bench}"
step grade-bench make grade-bench
step grade-place make GRADE=98m place
step grade-early signoff_verdict build/ci/grade_early.log signoff/lagan_mod_98m.toml --early build/lagan_mod_98m/4_place.def

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
