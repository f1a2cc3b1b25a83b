#!/usr/bin/env bash
# Landing test steps
# Runs every step even after a failure, prints each verdict, and ends with
# the count line. Exits non-zero when any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."
THREADS="${THREADS:-8}"
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    local log="$LOGS/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# Lock, design, bench, coverage and mutants at each level
step signoff-top-function signoff run signoff/kvg_top.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/ci/signoff-top
step signoff-part-function signoff run signoff/kvg_part.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/ci/signoff-part

# Own unit tests
step sram-models make test-sram-models
step sram-models-kit-fails bash -c '! make test-sram-models-kit'
step part-unit make test-part
step xcheck make xcheck
step intake-equiv make top_units_intake_equiv
step intake-equiv-faults make top_units_intake_equiv_faults
step integration-tables make test-integration-tables

# Revisions' benches on their patched copies
step eco1-sim make eco-sim REV=eco1
step eco2-sim make eco-sim REV=eco2

# Partition flow through global placement, its constraints and floorplan
step flow-part make ci-flow THREADS="$THREADS"
step early-part signoff run signoff/kvg_part.toml -j "$THREADS" --early build/kvg_part/4_place.odb --out build/ci/early-part
step top-synth make top-synth THREADS="$THREADS"
step early-top signoff run signoff/kvg_top.toml -j "$THREADS" --early build/kvg_top/1_synth.v --out build/ci/early-top

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
