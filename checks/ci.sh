#!/usr/bin/env bash
# Runs the CI steps in order, keeps going past a failure, and ends with the count
set -uo pipefail
cd "$(dirname "$0")/.."
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > "$LOG_DIR/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $LOG_DIR/$name.log:"
        tail -n 25 "$LOG_DIR/$name.log" | sed 's/^/    /'
    fi
}

# A step that must fail: the check has to reject its bad input
rejects() {
    ! "$@"
}

signoff_only() {
    local groups=$1
    local out=$2
    signoff run signoff/mbp_slice.toml --only "$groups" --out "$out" -j 8
}

step function signoff_only lock,design,bench,mutants build/signoff/ci_function
step flow make place
step floorplan make check-floorplan
step floorplan_rejects_bad_settings rejects make check-floorplan CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl
step equivalence make equiv
step early make early

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
