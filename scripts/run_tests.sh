#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_tests.sh
# Project test suite run by CI and by make test
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
OUT=build/ci
mkdir -p "$OUT"

passed=0
failed=0
failures=()

# Run one step, keep its log, count it
step() {
    local name=$1
    shift
    local log="$OUT/$name.log"
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "    passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    | /'
    fi
}

# A signoff run passes on PASS, OPEN or PARTIAL, and fails otherwise
signoff_step() {
    local log
    log=$(mktemp)
    signoff run "$@" -j "$JOBS" | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(tail -n 1 "$log")
    rm -f "$log"
    [ "$status" -eq 0 ] || return 1
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
        *) return 1 ;;
    esac
}

# Model and unit tests
step model python3 -m pytest -q tests/test_model.py
step cases python3 tests/gen_cases.py --check
step design_lists python3 scripts/update_designs.py --check
for unit in tests/unit/*/; do
    name=unit_$(basename "$unit")
    if [ -f "$unit/Makefile" ]; then
        step "$name" make -C "$unit" test
    else
        step "$name" bash "$unit/run.sh"
    fi
done

# Function sign-off
step slice_function signoff_step signoff/spgemm_slice.toml --only lock,design,bench --out "$OUT/signoff_slice_function"
step top_function signoff_step signoff/spgemm.toml --only lock,design,bench --out "$OUT/signoff_top_function"

# Mutants of the top, whose bench passes every run
step top_mutants signoff_step signoff/spgemm.toml --only mutants --out "$OUT/signoff_top_mutants"

# Flow through global placement, floorplan targets, early sign-off
step slice_flow make ci-slice NUM_CORES="$JOBS"
step top_early make top-early NUM_CORES="$JOBS"

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
