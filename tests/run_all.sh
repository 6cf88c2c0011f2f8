#!/bin/bash
# Runs every check of the test command in turn and prints a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "-- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "-- $name: FAIL"
    fi
}

# Model and generated cases
step model-self-checks bash -c 'cd model && python3 -m unittest -q'
step cases-match-model bash -c 'cd model && python3 make_cases.py --check'

# Sign-off of the sources: lock, design, bench, coverage and mutants
step signoff-function signoff run -j "$threads" signoff/amalthea_ulbf.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff-ci

# The saturation ECO's patched copy: lock, design and bench against the
# release 1.1 rule
step saturation-source make eco-source
step signoff-saturation-function signoff run -j "$threads" signoff/amalthea_ulbf_saturation.toml \
    --only lock,design,bench --out build/signoff-ci-saturation

# Own benches outside sign-off
step ring-chain bash tests/run_ring_chain.sh
step lanes-3-to-6 bash tests/run_lanes.sh

# Flow through placement, its checks and the early sign-off
step flow-to-placement make THREADS="$threads" place
step floorplan-and-scan make THREADS="$threads" check-floorplan
step signoff-early make THREADS="$threads" early

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
