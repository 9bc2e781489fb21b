#!/usr/bin/env bash
# Four-state reset check of the RTL, run by make xcheck
set -uo pipefail
: "${XCHECK_DIR:?}" "${SIM_COMMAND:?}" "${SIM_FILES:?}"
mkdir -p "$XCHECK_DIR"
log=$XCHECK_DIR/xcheck.log
start=$(date +%s)

# shellcheck disable=SC2086
$SIM_COMMAND $SIM_FILES > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Only a zero exit with the bench's own PASS line passes
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -n 1)
grep -E '^XCHECK at' "$log"
if [ "$status" -eq 0 ] && [[ $verdict == "XCHECK PASS"* ]]; then
    echo "$verdict, $seconds s, log in $log"
    exit 0
fi
if [ -z "$verdict" ]; then
    tail -n 20 "$log"
    verdict="XCHECK FAIL: the simulation ended without a verdict"
fi
echo "$verdict (exit $status), $seconds s, log in $log"
exit 1
