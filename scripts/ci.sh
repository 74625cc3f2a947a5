#!/bin/bash
# The project's test command: function checks, the layout through placement,
# the checks of the placed design, and early sign-off on the placed DEF.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}
THREADS=${THREADS:-8}
out=build/signoff
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAILED"
    fi
}

# sign-off's own function checks on the RTL and the bench, coverage included
step function signoff run signoff/ort.toml --only lock,design,bench,coverage,mutants -j "$THREADS" --out "$out/ci-function"

# synthesis, floorplan, scan, placement, placed-design checks and equivalence
step layout env THREADS="$THREADS" scripts/ci_flow.sh

# constraints and taps on the placed design, in every mode
step early signoff run signoff/ort.toml --early build/ort/place/ort.def -j "$THREADS" --out "$out/ci-early"

# the project's own checks seen to fail on bad inputs
step floorplan-fault make --no-print-directory check-floorplan-fault
step flow-checks-fault make --no-print-directory flow-checks-fault

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
