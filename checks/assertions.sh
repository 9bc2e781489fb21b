#!/usr/bin/env bash
# Assertion check of the RTL on the locked testbench, run by make check-assertions (clean)
# and make check-assertions-rejects (rejects)
set -uo pipefail
: "${ASSERTIONS_DIR:?}" "${ASSERTIONS_DESIGN:?}" "${ASSERTIONS_MODELS:?}" "${ASSERTIONS_SEEDS:?}" \
    "${SIM_COMMAND:?}" "${SIM_TOP:?}" "${SIM_TIMESCALE:?}" "${SIM_START:?}" "${SIM_ASSERT_FAILED:?}"
mode=${1:-clean}
jobs=${ASSERTIONS_JOBS:-4}
start_time=$(date +%s)

fail() {
    echo "ASSERTIONS FAIL: $*"
    exit 1
}

# Design and testbench, as sign-off reads them
design() {
    python3 - "$ASSERTIONS_DESIGN" "$1" <<'EOF'
import json
import sys

value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    value = value[int(key)] if isinstance(value, list) else value[key]
print("\n".join(str(item) for item in value) if isinstance(value, list) else value)
EOF
}

rtl_files=$(design files) || fail "no RTL files in $ASSERTIONS_DESIGN"
bench_top=$(design bench.top) || fail "no testbench top in $ASSERTIONS_DESIGN"
bench_files=$(design bench.files) || fail "no testbench files in $ASSERTIONS_DESIGN"
timescale=$(design bench.timescale) || fail "no testbench timescale in $ASSERTIONS_DESIGN"
period=$(design clocks.0.period_ns) || fail "no clock period in $ASSERTIONS_DESIGN"
mapfile -t runs < <(design bench.plusargs)
[ "${#runs[@]}" -gt 0 ] || fail "no testbench runs in $ASSERTIONS_DESIGN"
read -ra seeds <<< "$ASSERTIONS_SEEDS"
[ "${#seeds[@]}" -gt 0 ] || fail "no random starts given"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "runs side by side must be a whole number of at least 1, not '$jobs'"

# Labels of the assertions
# Failure messages name an assertion by its label, so every assertion must have one.
# shellcheck disable=SC2086
statements=$(cat $rtl_files | grep -cE '\bassert[[:space:]]+property\b')
# shellcheck disable=SC2086
mapfile -t labels < <(cat $rtl_files | sed -nE 's/^[[:space:]]*([A-Za-z_][A-Za-z0-9_]*)[[:space:]]*:[[:space:]]*assert[[:space:]]+property\b.*/\1/p' | sort -u)
# shellcheck disable=SC2086
labelled=$(cat $rtl_files | grep -cE '^[[:space:]]*[A-Za-z_][A-Za-z0-9_]*[[:space:]]*:[[:space:]]*assert[[:space:]]+property\b')
[ "$statements" -gt 0 ] || fail "the RTL holds no assertion"
[ "$labelled" -eq "$statements" ] || fail "$((statements - labelled)) of $statements assertions have no label"
[ "$labelled" -eq "${#labels[@]}" ] || fail "two assertions share a label"

# One testbench run: $1 log, $2 seed, $3 plusargs, then the RTL files
bench_run() {
    local log=$1 seed=$2 plusargs=$3
    shift 3
    # shellcheck disable=SC2086
    $SIM_COMMAND $SIM_TIMESCALE "$timescale" ${SIM_START//SEED/$seed} $SIM_TOP "$bench_top" \
        "$@" $ASSERTIONS_MODELS $bench_files $plusargs "+period_ns=$period" > "$log" 2>&1
    echo "ASSERTIONS exit $?" >> "$log"
}

wait_for_slot() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
}

run_name() {
    echo "$1" | sed 's/+//g; s/ /,/g'
}

# Labels of the assertions that failed in a log, with their counts
fired() {
    local log=$1 label count
    for label in "${labels[@]}"; do
        count=$(grep -F -- "$SIM_ASSERT_FAILED" "$log" | grep -cE "\.$label([^A-Za-z0-9_]|$)")
        if [ "$count" -gt 0 ]; then
            echo "$label $count"
        fi
    done
}

# A run passes only with exit 0, the testbench's PASS line and no BENCH FAIL
bench_passed() {
    grep -qx 'ASSERTIONS exit 0' "$1" && grep -qx 'BENCH PASS' "$1" && ! grep -q 'BENCH FAIL' "$1"
}

# Random starts of the locked testbench, each of which must fire no assertion
clean() {
    local folder=$ASSERTIONS_DIR/clean seed run log failures=0 count=0 found total
    rm -rf "$folder" && mkdir -p "$folder"
    for seed in "${seeds[@]}"; do
        for run in "${runs[@]}"; do
            wait_for_slot
            # shellcheck disable=SC2086
            bench_run "$folder/$(run_name "$run").seed$seed.log" "$seed" "$run" $rtl_files &
        done
    done
    wait

    for seed in "${seeds[@]}"; do
        total=0
        for run in "${runs[@]}"; do
            log=$folder/$(run_name "$run").seed$seed.log
            count=$((count + 1))
            found=$(fired "$log")
            if [ -n "$found" ]; then
                failures=$((failures + 1))
                echo "assertions: start $seed, $(run_name "$run"): fired $(echo "$found" | paste -sd, | sed 's/,/, /g')"
                grep -m 1 -F -- "$SIM_ASSERT_FAILED" "$log" | sed 's/^/    /'
                total=$((total + $(echo "$found" | awk '{sum += $2} END {print sum}')))
            elif ! bench_passed "$log"; then
                failures=$((failures + 1))
                echo "assertions: start $seed, $(run_name "$run"): the run failed without an assertion, log in $log"
                tail -n 5 "$log" | sed 's/^/    /'
            fi
        done
        echo "assertions: start $seed, ${#runs[@]} runs, $total failed assertions"
    done

    local seconds=$(( $(date +%s) - start_time ))
    if [ "$failures" -ne 0 ]; then
        echo "ASSERTIONS FAIL: $failures of $count runs from ${#seeds[@]} random starts failed, $seconds s, logs in $folder"
        exit 1
    fi
    echo "ASSERTIONS PASS: $count runs from ${#seeds[@]} random starts, none of ${#labels[@]} assertions fired, $seconds s, logs in $folder"
}

# Broken copies: each case changes one line of one RTL file, and its assertion must fire
rejects() {
    local folder=$ASSERTIONS_DIR/rejects case name label target copy changes run log files seed=${seeds[0]}
    local cases=() missing=()
    rm -rf "$folder" && mkdir -p "$folder"
    read -ra cases <<< "${ASSERTIONS_CASES:-}"
    [ "${#cases[@]}" -gt 0 ] || fail "no broken copies given"

    for label in "${labels[@]}"; do
        printf '%s\n' "${cases[@]}" | grep -q "/assertion_$label\.sed$" || missing+=("$label")
    done
    [ "${#missing[@]}" -eq 0 ] || fail "no broken copy for ${missing[*]}"

    for case in "${cases[@]}"; do
        name=$(basename "$case" .sed)
        label=${name#assertion_}
        printf '%s\n' "${labels[@]}" | grep -qx "$label" || fail "$case names no assertion of the RTL"
        target=$(head -n 1 "$case" | sed -nE 's/^# ([^: ]+):.*/\1/p')
        echo "$rtl_files" | grep -qx "$target" || fail "$case does not name an RTL file on its first line"

        mkdir -p "$folder/$name"
        copy=$folder/$name/$(basename "$target")
        sed -f "$case" "$target" > "$copy" || fail "$case does not apply to $target"
        changes=$(diff "$target" "$copy")
        if [ "$(grep -cE '^[<>]' <<< "$changes")" -ne 2 ] || ! grep -qE '^[0-9]+c[0-9]+$' <<< "$changes"; then
            fail "$case must change exactly one line of $target"
        fi

        files=$(echo "$rtl_files" | sed "s|^$target\$|$copy|")
        for run in "${runs[@]}"; do
            wait_for_slot
            # shellcheck disable=SC2086
            bench_run "$folder/$name/$(run_name "$run").log" "$seed" "$run" $files &
        done
    done
    wait

    local failed=() count found first line others
    for case in "${cases[@]}"; do
        name=$(basename "$case" .sed)
        label=${name#assertion_}
        target=$(head -n 1 "$case" | sed -nE 's/^# ([^: ]+):.*/\1/p')
        line=$(diff "$target" "$folder/$name/$(basename "$target")" | sed -nE 's/^([0-9]+)c.*/\1/p')
        count=0
        first=""
        others=$(for run in "${runs[@]}"; do fired "$folder/$name/$(run_name "$run").log"; done | \
            awk -v own="$label" '$1 != own {print $1}' | sort -u | paste -sd, | sed 's/,/, /g')
        for run in "${runs[@]}"; do
            log=$folder/$name/$(run_name "$run").log
            found=$(fired "$log")
            if grep -q "^$label " <<< "$found"; then
                count=$((count + 1))
                [ -n "$first" ] || first="$(run_name "$run"): $(grep -F -- "$SIM_ASSERT_FAILED" "$log" | grep -m 1 -E "\.$label([^A-Za-z0-9_]|$)")"
            fi
        done
        echo "assertions-rejects: $label, $target line $line, $(sed -nE '1s/^# [^:]+: //p' "$case")"
        if [ "$count" -gt 0 ]; then
            echo "    fired $label in $count of ${#runs[@]} runs${others:+, beside $others}; in $first"
        else
            failed+=("$label")
            echo "    $label did not fire in ${#runs[@]} runs${others:+ (fired: $others)}, logs in $folder/$name"
        fi
    done

    local seconds=$(( $(date +%s) - start_time ))
    if [ "${#failed[@]}" -ne 0 ]; then
        echo "ASSERTIONS FAIL: ${#failed[@]} of ${#cases[@]} broken copies fired not their assertion: ${failed[*]}, $seconds s"
        exit 1
    fi
    echo "ASSERTIONS PASS: each of ${#cases[@]} broken copies fired its own assertion, from random start $seed, $seconds s"
}

case $mode in
    clean) clean ;;
    rejects) rejects ;;
    *) fail "unknown mode $mode (clean or rejects)" ;;
esac
