#!/usr/bin/env bash
# Usage: scripts/winner_loop.sh [RTL_DIR] [OUT_DIR]
# Runs the window and workload tests with the job order checker bound into
# the RTL. Fails if a fast-order block takes over 6 cycles from the final
# cost to its median's first read, if a listed pair takes the commit pass
# first, or if the checker did not report.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out_dir=${2:-build/winner_loop}

files=$(python3 - "$rtl_dir" <<'PYTHON'
import json
import os
import sys

rtl_dir = sys.argv[1]
names = json.load(open("design.json"))["files"]
print(" ".join(os.path.join(rtl_dir, os.path.relpath(name, "rtl")) for name in names))
PYTHON
)

make --no-print-directory -f tools/winner_loop.mk winner-loop WINNER_LOOP_RTL="$files" WINNER_LOOP_DIR="$out_dir"
