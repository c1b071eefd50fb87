#!/usr/bin/env bash
# scripts/check_summary.sh must pass a set whose only failure is a listed
# miss that ran and gave its figure, and fail each broken set: a check that
# failed, one with no result, a listed miss that passed, one that did not run
# or left no FAIL line, and a listed name outside the set.
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d "${TMPDIR:-/tmp}/check_summary.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

# a fresh folder: a and b passed, m failed on its own figure
fresh() {
    rm -rf "$work/dir"
    mkdir -p "$work/dir"
    echo pass > "$work/dir/a.result"
    echo pass > "$work/dir/b.result"
    printf 'utilization 59.2%% at start\nFAIL: 59.2%% is more than 0.5 points from 62.0%%\n' > "$work/dir/m.log"
}

expect() {
    local want=$1 what=$2 listed=$3
    shift 3
    bash scripts/check_summary.sh "$work/dir" "$listed" "$@" > "$work/out.txt" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "$want as expected: $what"
    else
        echo "FAIL: $what: exit status $status, expected $want"
        cat "$work/out.txt"
        failed=1
    fi
}

fresh
expect pass "two passes and a listed miss with its figure" m a b m
grep -q '^MISS m: failed, as listed: FAIL: 59.2% is more than 0.5 points from 62.0%$' "$work/out.txt" \
    || { echo "FAIL: the miss's figure is not in the summary"; cat "$work/out.txt"; failed=1; }
tail -n 1 "$work/out.txt" | grep -qx '2 passed, 0 failed, 1 listed misses (m)' \
    || { echo "FAIL: wrong last line: $(tail -n 1 "$work/out.txt")"; failed=1; }

fresh
expect pass "no listed miss" "" a b

fresh
echo fail > "$work/dir/b.result"
expect fail "a check that failed" m a b m

fresh
rm "$work/dir/b.result"
expect fail "a check with no result" m a b m

fresh
echo pass > "$work/dir/m.result"
expect fail "a listed miss that passed" m a b m

fresh
rm "$work/dir/m.log"
expect fail "a listed miss that did not run" m a b m

fresh
sed -i '/^FAIL/d' "$work/dir/m.log"
expect fail "a listed miss with no FAIL line" m a b m

fresh
expect fail "a listed name outside the set" "m x" a b m

fresh
expect fail "too few arguments" m

exit $failed
