#!/usr/bin/env bash
# HOLD testbench on the RTL, run by make check-hold (clean) and make check-hold-rejects (rejects)
set -uo pipefail
: "${HOLD_DIR:?}" "${HOLD_DESIGN:?}" "${HOLD_CONFIG:?}" "${HOLD_TOP:?}" "${HOLD_MODELS:?}" "${HOLD_SEEDS:?}" \
    "${HOLD_TESTS:?}" "${SIM_COMMAND:?}" "${SIM_TOP:?}" "${SIM_TIMESCALE:?}"
mode=${1:-clean}
jobs=${HOLD_JOBS:-2}
start_time=$(date +%s)

fail() {
    echo "HOLD FAIL: $*"
    exit 1
}

# Design, and the bench as sign-off reads it
design() {
    python3 - "$HOLD_DESIGN" "$1" <<'EOF'
import json
import sys

value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    value = value[int(key)] if isinstance(value, list) else value[key]
print("\n".join(str(item) for item in value) if isinstance(value, list) else value)
EOF
}

bench() {
    python3 - "$HOLD_CONFIG" "$HOLD_TOP" "$1" <<'EOF'
import sys
import tomllib

entries = [entry for entry in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", [])
           if entry.get("top") == sys.argv[2]]
if len(entries) != 1:
    sys.exit(f"{len(entries)} [[extra_bench]] entries with top {sys.argv[2]} in {sys.argv[1]}")
value = entries[0][sys.argv[3]]
print("\n".join(value) if isinstance(value, list) else value)
EOF
}

rtl_files=$(design files) || fail "no RTL files in $HOLD_DESIGN"
period=$(design clocks.0.period_ns) || fail "no clock period in $HOLD_DESIGN"
bench_files=$(bench files) || fail "no bench files for $HOLD_TOP in $HOLD_CONFIG"
timescale=$(bench timescale) || fail "no timescale for $HOLD_TOP in $HOLD_CONFIG"
for file in $rtl_files $bench_files $HOLD_MODELS; do
    [ -f "$file" ] || fail "$file is missing"
done
read -ra seeds <<< "$HOLD_SEEDS"
read -ra tests <<< "$HOLD_TESTS"
[ "${#seeds[@]}" -gt 0 ] || fail "no seeds given"
[ "${#tests[@]}" -gt 0 ] || fail "no tests given"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "runs side by side must be a whole number of at least 1, not '$jobs'"

# One run: $1 log, $2 plusargs, then the RTL files
bench_run() {
    local log=$1 plusargs=$2 begin
    shift 2
    begin=$(date +%s.%N)
    # shellcheck disable=SC2086
    $SIM_COMMAND $SIM_TIMESCALE "$timescale" $SIM_TOP "$HOLD_TOP" "$@" $HOLD_MODELS $bench_files \
        $plusargs "+period_ns=$period" > "$log" 2>&1
    echo "HOLD exit $?" >> "$log"
    echo "HOLD seconds $(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" \
        "$begin" "$(date +%s.%N)")" >> "$log"
}

wait_for_slot() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
}

# A run passes only with exit 0, the bench's PASS line and no BENCH FAIL
passed() {
    grep -qx 'HOLD exit 0' "$1" && grep -qx 'BENCH PASS' "$1" && ! grep -q 'BENCH FAIL' "$1"
}

# The bench's own first failure: its test, then the message
first_error() {
    grep -m 1 -oE '\[[a-z_]+\] at [0-9.]+ ns \(clk edge [0-9]+\): .*' "$1" || grep -m 1 -oE 'BENCH FAIL: watchdog.*' "$1"
}

# The bench test that a failure message names
test_of() {
    sed -nE 's/^\[([a-z_]+)\] at .*/\1/p; s/^BENCH FAIL: watchdog .* in phase ([a-z_]+).*/\1/p' <<< "$1"
}

seconds() {
    sed -nE 's/^HOLD seconds //p' "$1"
}

# Every test from every seed on the RTL as it is
clean() {
    local folder=$HOLD_DIR/clean test seed log failures=() count=0
    rm -rf "$folder" && mkdir -p "$folder"
    for test in "${tests[@]}"; do
        for seed in "${seeds[@]}"; do
            wait_for_slot
            # shellcheck disable=SC2086
            bench_run "$folder/$test.seed$seed.log" "+test=$test +seed=$seed" $rtl_files &
        done
    done
    wait

    for test in "${tests[@]}"; do
        for seed in "${seeds[@]}"; do
            log=$folder/$test.seed$seed.log
            count=$((count + 1))
            if passed "$log"; then
                echo "hold: $test, seed $seed: pass, $(seconds "$log") s"
            else
                failures+=("$test.seed$seed")
                echo "hold: $test, seed $seed: FAIL, $(seconds "$log") s, log in $log"
                echo "    $(first_error "$log" || tail -n 3 "$log" | paste -sd ' ')"
            fi
        done
    done

    local total=$(( $(date +%s) - start_time ))
    if [ "${#failures[@]}" -ne 0 ]; then
        echo "HOLD FAIL: ${#failures[@]} of $count runs failed (${failures[*]}), $total s, logs in $folder"
        exit 1
    fi
    echo "HOLD PASS: $count runs of ${#tests[@]} tests from ${#seeds[@]} seeds, $total s, logs in $folder"
}

# Broken copies: each changes one RTL file, and the bench must fail on it by a check of its
# own. The same runs must pass on the RTL first, or a failure would prove nothing.
rejects() {
    local folder=$HOLD_DIR/rejects case name target copy changes lines files test seed log
    local cases=() reject_tests=() failed=()
    rm -rf "$folder" && mkdir -p "$folder/rtl"
    read -ra cases <<< "${HOLD_CASES:-}"
    read -ra reject_tests <<< "${HOLD_REJECT_TESTS:-}"
    [ "${#cases[@]}" -gt 0 ] || fail "no broken copies given"
    [ "${#reject_tests[@]}" -gt 0 ] || fail "no tests given for the broken copies"

    for test in "${reject_tests[@]}"; do
        for seed in "${seeds[@]}"; do
            wait_for_slot
            # shellcheck disable=SC2086
            bench_run "$folder/rtl/$test.seed$seed.log" "+test=$test +seed=$seed" $rtl_files &
        done
    done

    for case in "${cases[@]}"; do
        name=$(basename "$case" .sed)
        target=$(head -n 1 "$case" | sed -nE 's/^# ([^: ]+):.*/\1/p')
        echo "$rtl_files" | grep -qx "$target" || fail "$case does not name an RTL file of $HOLD_DESIGN on its first line"
        mkdir -p "$folder/$name"
        copy=$folder/$name/$(basename "$target")
        sed -f "$case" "$target" > "$copy" || fail "$case does not apply to $target"
        changes=$(diff "$target" "$copy" | grep -cE '^[<>]')
        [ "$changes" -gt 0 ] || fail "$case changes nothing in $target"

        files=$(echo "$rtl_files" | sed "s|^$target\$|$copy|")
        for test in "${reject_tests[@]}"; do
            for seed in "${seeds[@]}"; do
                wait_for_slot
                # shellcheck disable=SC2086
                bench_run "$folder/$name/$test.seed$seed.log" "+test=$test +seed=$seed" $files &
            done
        done
    done
    wait

    for test in "${reject_tests[@]}"; do
        for seed in "${seeds[@]}"; do
            log=$folder/rtl/$test.seed$seed.log
            passed "$log" || fail "the bench fails on the RTL itself ($test, seed $seed), log in $log"
        done
    done
    echo "hold-rejects: ${#reject_tests[@]} tests from ${#seeds[@]} seeds pass on the RTL"

    local caught count first first_test error runs
    for case in "${cases[@]}"; do
        name=$(basename "$case" .sed)
        target=$(head -n 1 "$case" | sed -nE 's/^# ([^: ]+):.*/\1/p')
        lines=$(diff "$target" "$folder/$name/$(basename "$target")" | sed -nE 's/^([0-9,]+)[acd].*/\1/p' | paste -sd, | sed 's/,/, /g')
        caught=0
        count=0
        first=""
        first_test=""
        for test in "${reject_tests[@]}"; do
            for seed in "${seeds[@]}"; do
                log=$folder/$name/$test.seed$seed.log
                count=$((count + 1))
                passed "$log" && continue
                if error=$(first_error "$log"); then
                    caught=$((caught + 1))
                    if [ -z "$first" ]; then
                        first="$test, seed $seed: $error"
                        first_test=$(test_of "$error")
                    fi
                else
                    echo "hold-rejects: $name, $test, seed $seed failed without a check of the bench, log in $log"
                fi
            done
        done
        runs="$caught of $count runs"
        echo "hold-rejects: $name, $target line $lines, $(sed -nE '1s/^# [^:]+: //p' "$case")"
        if [ "$caught" -gt 0 ]; then
            echo "    caught by ${first_test:-the bench} in $runs; first in $first"
        else
            failed+=("$name")
            echo "    not caught in $count runs, logs in $folder/$name"
        fi
    done

    local total=$(( $(date +%s) - start_time ))
    if [ "${#failed[@]}" -ne 0 ]; then
        echo "HOLD FAIL: ${#failed[@]} of ${#cases[@]} broken copies not caught by a check of the bench: ${failed[*]}, $total s"
        exit 1
    fi
    echo "HOLD PASS: the bench failed each of ${#cases[@]} broken copies, $total s"
}

case $mode in
    clean) clean ;;
    rejects) rejects ;;
    *) fail "unknown mode $mode (clean or rejects)" ;;
esac
