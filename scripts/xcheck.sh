#!/usr/bin/env bash
# Usage: scripts/xcheck.sh [RTL_DIR] [OUT_DIR]
# Simulates the top in four states from an unknown start through both resets
# and fails if a control output, or a data bus whose valid is high, is X.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out_dir=${2:-build/xcheck}

files=$(python3 - "$rtl_dir" <<'PYTHON'
import json
import os
import sys

rtl_dir = sys.argv[1]
names = json.load(open("design.json"))["files"]
print(" ".join(os.path.join(rtl_dir, os.path.relpath(name, "rtl")) for name in names))
PYTHON
)

make --no-print-directory -f tools/simulation.mk xcheck XCHECK_RTL="$files" XCHECK_DIR="$out_dir"
