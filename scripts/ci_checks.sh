#!/usr/bin/env bash
# no -e: every check runs, whatever failed before it
set -uo pipefail

# Three lanes run side by side, about 12 threads together: the RTL checks,
# the layout chain, and once the layout is routed the routed checks beside
# the project's own checks of the layout. Checks that call the top make file
# stay in one lane, because they share its content stamps.
logs=${CI_LOGS:-build/ci}
mkdir -p "$logs"

check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s): $*"
        echo pass > "$logs/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s, log in $logs/$name.log): $*"
        tail -n 25 "$logs/$name.log"
        echo fail > "$logs/$name.result"
    fi
}

rtl_lane() {
    check design signoff run signoff/alghero_ec.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 4
    check winner_loop make winner-loop
    check reset bash scripts/xcheck.sh
    check gate_tests bash tests/clock_gates/run.sh
    check estimate_tests bash tests/gating_estimate/run.sh
    check duty_tests bash tests/gate_duty/run.sh
    check power_tests bash tests/power_groups/bad_input.sh
    check summary_tests bash tests/check_summary/run.sh
}

# Macros, supply grid, routing, slack, loads and clocks of the routed layout,
# where only the open list may excuse a failure.
routed_lane() {
    check routed signoff run signoff/alghero_ec.toml --only macros,grid,routing,slack,electrical,clocks --out build/signoff-routed -j 4
    check scan python3 scripts/scan_shift.py build/layout/6_final.v --out build/ci/scan
    check clock_wires bash tests/eco_limits/clock_wire_mutant.sh build/layout/6_final.def build/layout/6_final.def
}

layout_lane() {
    check placement make layout-place
    check gates python3 scripts/clock_gates.py build/synth/alghero_ec.v --bound 8
    check gate_enables python3 scripts/gate_xcheck.py build/synth/alghero_ec.v --out build/ci/gate_xcheck
    check gate_duty python3 scripts/gate_duty.py build/synth/alghero_ec.v --out build/ci/gate_duty
    check early make early
    check floorplan make layout-check
    check layout make layout
    if [ "$(cat "$logs/layout.result")" = pass ]; then
        routed_lane &
        local routed=$!
        check utilization-start make layout-utilization-start
        check utilization-routed make layout-utilization-routed
        check skew make layout-skew
        check loop make layout-loop
        check equivalence make equiv-layout
        wait "$routed"
    else
        for name in routed scan clock_wires utilization-start utilization-routed skew loop equivalence; do
            echo "FAIL $name: not run, the layout failed"
            echo fail > "$logs/$name.result"
            rm -f "$logs/$name.log"
        done
    fi
}

# --summary judges the results already in build/ci without running anything
if [ "${1:-}" != --summary ]; then
    rm -f "$logs"/*.result "$logs"/*.log
    rtl_lane &
    rtl=$!
    layout_lane
    wait "$rtl"
fi

expected="design winner_loop reset gate_tests estimate_tests duty_tests power_tests summary_tests placement gates gate_enables gate_duty early floorplan layout routed scan clock_wires utilization-start utilization-routed skew loop equivalence"

# Listed misses: checks that fail on the current layout for a reason that
# the README's Open list gives. Each still runs and prints its failure, and
# the summary gives its figure; it does not fail CI unless it did not run or
# it passes (scripts/check_summary.sh).
# utilization-start: the outline was fixed at RTL freeze for 62% at start,
# and clock gating then took cells out.
listed="utilization-start"

bash scripts/check_summary.sh "$logs" "$listed" $expected | tee "$logs/summary.txt"
