#!/usr/bin/env bash
# no -e: every check runs, whatever failed before it
set -uo pipefail

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

check() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($((SECONDS - start)) s, log in $logs/$name.log)"
        tail -n 25 "$logs/$name.log"
        failed=$((failed + 1))
    fi
}

check design signoff run signoff/alghero_ec.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 4
check winner_loop make winner-loop
check placement make layout-place
check early make early
check floorplan make layout-check
check layout make layout

# Macros, supply grid, routing, slack, loads and clocks of the routed layout, where only
# the open list may excuse a failure.
check routed signoff run signoff/alghero_ec.toml --only macros,grid,routing,slack,electrical,clocks --out build/signoff-routed -j 4
check utilization make layout-utilization
check skew make layout-skew
check reset bash scripts/xcheck.sh
check scan python3 scripts/scan_shift.py build/layout/6_final.v --out build/ci/scan
check equivalence make equiv-layout

echo "$passed passed, $failed failed" | tee "$logs/summary.txt"
[ "$failed" -eq 0 ]
