#!/usr/bin/env bash
# Scan flush of the final netlist, run by make scan-flush
set -uo pipefail
: "${SCAN_FLUSH_DIR:?}" "${SCAN_FLUSH_NETLIST:?}" "${SCAN_FLUSH_REPORT:?}" "${SIM_COMMAND:?}" "${SIM_FILES:?}"
mkdir -p "$SCAN_FLUSH_DIR"
log=$SCAN_FLUSH_DIR/scan_flush.log
fail() {
    echo "SCAN FLUSH FAIL: $*"
    exit 1
}
for file in "$SCAN_FLUSH_NETLIST" "$SCAN_FLUSH_REPORT"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done

# Chain lengths as the scan stage stitched them, and the scan flops in the netlist
lengths=$(sed -n 's/^Scan: chain \([0-9][0-9]*\), \([0-9][0-9]*\) flops.*/+chain\1_length=\2/p' "$SCAN_FLUSH_REPORT")
chains=$(echo "$lengths" | grep -c length)
[ "$chains" -eq 9 ] || fail "$SCAN_FLUSH_REPORT gives $chains chains, not 9"
# Spare flip-flops join no chain
flops=$(grep -E '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$SCAN_FLUSH_NETLIST" | grep -cvE '^ *[A-Za-z0-9_]+ spare_[0-9]+_')
# Spare flip-flops that a metal-only change has taken join the chains
if [ -n "${SCAN_FLUSH_TAKEN:-}" ]; then
    [ -s "$SCAN_FLUSH_TAKEN" ] || fail "$SCAN_FLUSH_TAKEN is missing or empty"
    head -n 1 "$SCAN_FLUSH_TAKEN" | grep -qx 'instance,cell,module,function' || fail "$SCAN_FLUSH_TAKEN has no map header"
    taken=$(grep -cE '^spare_[0-9]+_flop_[0-9]+,SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+,spare_[0-9]+,FLOP$' "$SCAN_FLUSH_TAKEN")
    flops=$((flops + taken))
    echo "scan flush: $taken spare flip-flops taken by the change, from $SCAN_FLUSH_TAKEN"
fi
echo "scan flush: $flops scan flops in $SCAN_FLUSH_NETLIST, chains" $(echo "$lengths" | sed 's/.*=//')

start=$(date +%s)
# shellcheck disable=SC2086
$SIM_COMMAND $SIM_FILES $lengths +scan_flops=$flops > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Only a zero exit with the bench's own PASS line passes
verdict=$(grep -E '^SCAN FLUSH (PASS|FAIL)' "$log" | tail -n 1)
grep -E '^SCAN ' "$log" | grep -v '^SCAN FLUSH'
if [ "$status" -eq 0 ] && [[ $verdict == "SCAN FLUSH PASS"* ]]; then
    echo "$verdict, $seconds s, log in $log"
    exit 0
fi
if [ -z "$verdict" ]; then
    tail -n 20 "$log"
    verdict="SCAN FLUSH FAIL: the simulation ended without a verdict"
fi
echo "$verdict (exit $status), $seconds s, log in $log"
exit 1
