#!/usr/bin/env bash
# Usage: tests/eco_limits/clock_wire_mutant.sh [BASE.def] [ROUND.def] [LIBERTY]
# The round as it is must pass the clock net check of scripts/eco_limits.py,
# and a copy of it with one clock wire moved by one track must fail it.
set -euo pipefail
cd "$(dirname "$0")/../.."

base=${1:-build/eco/base/alghero_ec.def}
round=${2:-build/eco/round1/alghero_ec.def}
liberty=${3:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
for file in "$base" "$round" "$liberty"; do
    [ -f "$file" ] || { echo "clock wire test: no $file"; exit 1; }
done

work=$(mktemp -d "${TMPDIR:-/tmp}/clock_wire_mutant.XXXXXX")
trap 'rm -rf "$work"' EXIT
failed=0

# round as it is
python3 scripts/eco_limits.py "$base" "$round" --liberty "$liberty" >"$work/round.log" || true
cat "$work/round.log"
if grep -q "^pass .*: [0-9,]* clock nets, wires and pins as in the base" "$work/round.log"; then
    before=0
    echo "clock wire test: round as it is passes the clock net check"
else
    before=$(sed -n 's/^fail .*: \([0-9,]*\) of [0-9,]* clock nets differ.*/\1/p' "$work/round.log" | tr -d ,)
    echo "clock wire test: FAIL, ${before:-?} clock nets of the round as it is differ from the base"
    failed=1
fi

# one clock wire moved
mutant="$work/mutant.def"
net=$(python3 - "$round" "$mutant" <<'PYTHON'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
wire = re.compile(r"(\+ ROUTED|NEW) \w+ (TAPER )?\( (\d+) \d+ \) \( ")


def statements(path):
    in_nets = False
    lines = []
    with open(path) as design:
        for line in design:
            if not in_nets:
                in_nets = re.match(r"\s*NETS\s+\d+", line) is not None
                yield [line]
                continue
            lines.append(line)
            if line.rstrip().endswith(";") or re.match(r"\s*END\s+NETS", line):
                yield lines
                lines = []
        if lines:
            yield lines


# the first clock net by name, so that the check lists it first
names = []
for lines in statements(source):
    text = "".join(lines)
    if re.search(r"\+\s+USE\s+CLOCK\b", text) and any(wire.search(line) for line in lines):
        names.append(text.split()[1])
if not names:
    sys.exit("no routed clock wire found")
chosen = min(names)

with open(target, "w") as copy:
    for lines in statements(source):
        if len(lines) > 1 and lines[0].split()[1] == chosen:
            for index, line in enumerate(lines):
                found = wire.search(line)
                if found:
                    start, end = found.span(3)
                    lines[index] = line[:start] + str(int(found.group(3)) + 480) + line[end:]
                    print(f"{line.strip()}  ->  {lines[index].strip()}", file=sys.stderr)
                    break
        copy.writelines(lines)
print(chosen)
PYTHON
)
echo "clock wire test: moved one wire of $net"

status=0
python3 scripts/eco_limits.py "$base" "$mutant" --liberty "$liberty" >"$work/mutant.log" || status=$?
cat "$work/mutant.log"
after=$(sed -n 's/^fail .*: \([0-9,]*\) of [0-9,]* clock nets differ.*/\1/p' "$work/mutant.log" | tr -d ,)
if [ "$status" -ne 0 ] \
    && grep "^fail: .* clock nets of .* differ from the base" "$work/mutant.log" | grep -qF "$net (wires" \
    && [ -n "$before" ] && [ "${after:-0}" -eq $((before + 1)) ]; then
    echo "clock wire test: mutant fails the clock net check as it should"
else
    echo "clock wire test: FAIL, the moved wire of $net was not reported"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "clock wire test: fail"
    exit 1
fi
echo "clock wire test: pass"
