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

check design signoff run signoff/alghero_ec.toml --only lock,design,bench,mutants --out build/signoff-ci -j 4
check placement make layout-place
check early make early
check floorplan make layout-check
check layout make layout

# Macros, supply grid, routing and slack of the routed layout, where only
# the open list may excuse a failure.
check routed signoff run signoff/alghero_ec.toml --only macros,grid,routing,slack --out build/signoff-routed -j 4
check equivalence make equiv-layout

echo "$passed passed, $failed failed" | tee "$logs/summary.txt"
[ "$failed" -eq 0 ]
