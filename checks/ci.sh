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

# A step that must fail, and for the reason given: the check has to reject its bad input
rejects() {
    local reason=$1
    shift
    local output
    if output=$("$@" 2>&1); then
        echo "$output"
        echo "rejects: passed where it should fail with '$reason'"
        return 1
    fi
    echo "$output"
    if ! grep -qF -- "$reason" <<< "$output"; then
        echo "rejects: failed, but not with '$reason'"
        return 1
    fi
}

# The flow on a bad input, in a build folder of its own, laid out afresh
fault_flow() {
    local name=$1
    local target=$2
    shift 2
    rm -rf "build/ci/faults/$name"
    make "$target" FLOW_BUILD="build/ci/faults/$name" ECO_BASE_COMMIT= "$@"
}

# The same, seeded with the synthesized netlist of a build already made, to spare synthesis
fault_flow_seeded() {
    local name=$1
    local target=$2
    local seed=$3
    shift 3
    rm -rf "build/ci/faults/$name"
    mkdir -p "build/ci/faults/$name/hash"
    cp -p "$seed/hash/synth" "build/ci/faults/$name/hash/synth"
    cp -p "$seed/1_synth.v" "build/ci/faults/$name/1_synth.v"
    make "$target" FLOW_BUILD="build/ci/faults/$name" ECO_BASE_COMMIT= "$@"
}

signoff_only() {
    local groups=$1
    local out=$2
    signoff run signoff/mbp_slice.toml --only "$groups" --out "$out" -j 8
}

# The compact and twelve-level derivatives are laid out one after the other beside the 1.25
# GHz grade's steps, each in a build folder of its own, and the twelve-level derivative's
# testbench, coverage and mutants at depth 12 run beside them too; their checks wait for them
# further down
rm -f "$LOG_DIR"/*_layout.status
{ make GRADE=compact gds > "$LOG_DIR/compact_layout.log" 2>&1; echo $? > "$LOG_DIR/compact_layout.status"
  make GRADE=depth12 gds > "$LOG_DIR/depth12_layout.log" 2>&1; echo $? > "$LOG_DIR/depth12_layout.status"; } &
layouts=$!
signoff run signoff/mbp_slice_depth12.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_depth12 -j 4 \
    > "$LOG_DIR/depth12_function.log" 2>&1 &
depth12_function=$!

# A background layout's outcome, once its status is written
layout_done() {
    local name=$1
    while [ ! -f "$LOG_DIR/${name}_layout.status" ]; do sleep 5; done
    cat "$LOG_DIR/${name}_layout.log"
    return "$(cat "$LOG_DIR/${name}_layout.status")"
}

step function signoff_only lock,design,bench,coverage,mutants build/signoff/ci_function
step flow make place
step floorplan make check-floorplan
step floorplan_rejects_bad_settings rejects "FAIL settings_utilization" make check-floorplan CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl
step outline make check-outline
step outline_rejects_square_die rejects "FAIL outline_aspect" make check-outline CHECK_EDIT=tests/faults/outline_square.tcl
step slvt make check-slvt
step slvt_rejects_heavy_netlist rejects "FAIL tests/cases/slvt_heavy.v" tclsh checks/slvt.tcl tests/cases/slvt_heavy.v

# The flow must stop on each kind of bad input
step flow_rejects_missing_port rejects "a constraint fails or names what the design lacks" \
    fault_flow sdc_missing_port floorplan SDC_FUNC=tests/faults/sdc_missing_port.sdc
step flow_rejects_unconstrained_output rejects "1 output port missing set_output_delay" \
    fault_flow sdc_unconstrained_output place SDC_FUNC=tests/faults/sdc_unconstrained_output.sdc
step flow_rejects_macro_outside rejects "lies outside the core" \
    fault_flow macro_outside floorplan POST_FLOORPLAN_TCL=tests/faults/macro_outside.tcl
step flow_rejects_macro_off_grid rejects "macro grid" \
    fault_flow macro_off_grid floorplan POST_FLOORPLAN_TCL=tests/faults/macro_off_grid.tcl
step flow_rejects_macro_overlap rejects "overlap" \
    fault_flow macro_overlap floorplan POST_FLOORPLAN_TCL=tests/faults/macro_overlap.tcl
step flow_rejects_macro_rotated rejects "is turned to R90" \
    fault_flow macro_rotated floorplan POST_FLOORPLAN_TCL=tests/faults/macro_rotated.tcl
step flow_rejects_open_supply rejects "is not connected" \
    fault_flow supply_open place POST_PLACE_TCL=tests/faults/supply_open.tcl
step flow_rejects_unclocked_register rejects "unclocked register" \
    fault_flow register_unclocked place POST_PLACE_TCL=tests/faults/register_unclocked.tcl
step flow_rejects_spare_taken_unclocked rejects "spare_05_flop_9/CLK" \
    fault_flow spare_taken_unclocked spares POST_SPARES_TCL=tests/faults/spare_taken_unclocked.tcl

step reset_xcheck make xcheck
step reset_xcheck_rejects_inverted_sync make xcheck-rejects
step equivalence make equiv
step early make early
step assertions make check-assertions
step assertions_rejects make check-assertions-rejects
step hold make check-hold
step hold_rejects make check-hold-rejects

# Spare cells and the scan chains on the flow's final database, the metal-only change
step spares make check-spares
step spares_rejects make check-spares-rejects
step scan_flush make scan-flush

# The 1.4 GHz grade: the locked testbench at the grade's clock, the grade laid out afresh
# from the same RTL, and the checks of its placed and final layout. The views compared with
# the 1.25 GHz grade's are the committed ones, which sign-off proves equal to the built.
step grade_function signoff run signoff/mbp_slice_1g4.toml --only lock,design,bench --out build/signoff/ci_function_1g4 -j 8
step grade_flow make GRADE=1g4 gds
step grade_floorplan make GRADE=1g4 check-floorplan
step grade_flow_rejects_late_port_register rejects "port registers beyond the port register skew limit" \
    fault_flow_seeded port_register_late cts build/flow_1g4 GRADE=1g4 POST_CTS_TCL=tests/faults/port_register_late.tcl
step grade_outline make GRADE=1g4 check-outline
step grade_slvt make GRADE=1g4 check-slvt
step grade_path_classes make GRADE=1g4 PATH_STAGE=place path-classes
step grade_equivalence make GRADE=1g4 equiv
step grade_spares make GRADE=1g4 check-spares
step grade_scan_flush make GRADE=1g4 scan-flush
step grade_match make GRADE=1g4 check-grade-match GRADE_MATCH_VIEWS=views/1g4
step grade_match_rejects make GRADE=1g4 check-grade-match-rejects GRADE_MATCH_VIEWS=views/1g4

# The compact derivative: the same RTL and constraints as the 1.25 GHz grade in 80% of its
# die area. Its layout ran beside the steps above; then the checks of its placed and final
# layout, and sign-off's frozen check of its ports and pin order against the 1.25 GHz grade's
# final layout.
step compact_flow layout_done compact
step compact_floorplan make GRADE=compact check-floorplan
step compact_outline make GRADE=compact check-outline
step compact_outline_rejects_square_die rejects "FAIL outline_aspect" make GRADE=compact check-outline CHECK_EDIT=tests/faults/outline_square.tcl
step compact_slvt make GRADE=compact check-slvt
step compact_path_classes make GRADE=compact PATH_STAGE=place path-classes
step compact_equivalence make GRADE=compact equiv
step compact_spares make GRADE=compact check-spares
step compact_scan_flush make GRADE=compact scan-flush
step compact_pin_order signoff run signoff/mbp_slice_compact.toml --only frozen -D build=build/flow_compact -D ref=build/flow \
    --out build/signoff/ci_frozen_compact -j 4

# The twelve-level derivative: the same RTL at depth 12 with twelve banks, in an outline of
# its own. Its testbench, coverage and mutants at depth 12 and its layout ran beside the steps
# above; then the checks of its placed and final layout, the pin check on a pin moved onto a
# supply strap and on one too near it, and sign-off's frozen check of its ports and pin order.
function_done() {
    local status=0
    wait "$depth12_function" || status=$?
    cat "$LOG_DIR/depth12_function.log"
    return $status
}
step depth12_function function_done
step depth12_flow layout_done depth12
wait "$layouts"
step depth12_floorplan make GRADE=depth12 check-floorplan
step depth12_floorplan_rejects_pin_on_strap rejects "FAIL pins_clear_of_straps: 1 north pins on strap tracks, first {pclk" \
    make GRADE=depth12 check-floorplan CHECK_EDIT=tests/faults/pin_on_strap.tcl
step depth12_floorplan_rejects_pin_near_strap rejects "FAIL pins_clear_of_straps: 1 north pins on strap tracks, first {pclk" \
    make GRADE=depth12 check-floorplan CHECK_EDIT=tests/faults/pin_near_strap.tcl
step depth12_outline make GRADE=depth12 check-outline
step depth12_slvt make GRADE=depth12 check-slvt
step depth12_path_classes make GRADE=depth12 PATH_STAGE=place path-classes
step depth12_equivalence make GRADE=depth12 equiv
step depth12_spares make GRADE=depth12 check-spares
step depth12_scan_flush make GRADE=depth12 scan-flush
step depth12_pin_order signoff run signoff/mbp_slice_depth12.toml --only frozen -D build=build/flow_depth12 -D ref=build/flow \
    --out build/signoff/ci_frozen_depth12 -j 4

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
