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
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log in $logs/$name.log)"
        tail -n 25 "$logs/$name.log"
        failed=$((failed + 1))
    fi
}

check design signoff run signoff/alghero_ec.toml --only lock,design,bench --out build/signoff-ci
check placement make layout-place
check early make early
check floorplan make layout-check
check layout make layout
check eqcheck make eqcheck-layout

echo "$passed passed, $failed failed" | tee "$logs/summary.txt"
[ "$failed" -eq 0 ]
