#!/usr/bin/env bash
# Judges a set of checks from the files that they left in one folder and
# prints one line for each and a last line `N passed, N failed, N listed
# misses (...)`. It fails when any check failed.
#
#   check_summary.sh DIR "LISTED" NAME...
#
# DIR/NAME.result holds `pass` when the check passed; anything else, or no
# file, is a failure. A listed miss is a check that fails on the current
# layout for a reason that the README's Open list gives. It counts as a miss,
# and not a failure, only when it ran and failed on its own figure: its log
# DIR/NAME.log holds a line that starts with FAIL, and the summary prints it.
# A listed check with no such line did not run, or stopped before judging,
# and fails; a listed check that passes fails too, so that the list is kept
# to what still fails.
set -uo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 DIR LISTED NAME..." >&2
    exit 2
fi
dir=$1
listed=$2
shift 2

for name in $listed; do
    if [[ " $* " != *" $name "* ]]; then
        echo "FAIL $name: listed as a miss but not a check of this set"
        exit 1
    fi
done

passed=0
failed=0
missed=0
for name in "$@"; do
    result=$(cat "$dir/$name.result" 2>/dev/null)
    if [[ " $listed " == *" $name "* ]]; then
        figure=$(grep -s '^FAIL' "$dir/$name.log")
        if [ "$result" = pass ]; then
            echo "FAIL $name: listed as a miss but passed; take it off the list"
            failed=$((failed + 1))
        elif [ -n "$figure" ]; then
            echo "MISS $name: failed, as listed: ${figure//$'\n'/; }"
            missed=$((missed + 1))
        else
            echo "FAIL $name: listed as a miss but did not run or gave no figure (no FAIL line in $dir/$name.log)"
            failed=$((failed + 1))
        fi
    elif [ "$result" = pass ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: failed or did not run"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed, $missed listed misses (${listed:-none})"
[ "$failed" -eq 0 ]
