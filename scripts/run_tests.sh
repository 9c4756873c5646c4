#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_tests.sh
# Project test suite that CI runs
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
OUT=build/ci
mkdir -p "$OUT"

# -----------------------------------------------------------------------------
# Thread shares
# -----------------------------------------------------------------------------

# The top's mutants take three quarters of the threads from the start, since
# they are the longest step by far. Every other step shares the rest, which
# at JOBS=4 is one thread, so those steps run one after another beside them.
OTHER_JOBS=$(( (JOBS + 3) / 4 ))
MUTANT_JOBS=$(( JOBS - OTHER_JOBS > 0 ? JOBS - OTHER_JOBS : 1 ))
FLOW_JOBS=$(( OTHER_JOBS > 2 ? 2 : OTHER_JOBS ))

# -----------------------------------------------------------------------------
# Step runner
# -----------------------------------------------------------------------------

declare -A step_command threads after name_of result
order=()

# add NAME THREADS AFTER COMMAND...
add() {
    local name=$1
    threads[$name]=$(( $2 < JOBS ? $2 : JOBS ))
    after[$name]=$3
    shift 3
    step_command[$name]=$(printf '%q ' "$@")
    order+=("$name")
}

# CPU seconds from the second line of the times builtin (its children)
cpu_seconds() {
    awk 'NR == 2 {
        split($1, user, /[ms]/); split($2, kernel, /[ms]/)
        printf "%.0f", user[1] * 60 + user[2] + kernel[1] * 60 + kernel[2] }' "$1"
}

begin=$SECONDS
free=$JOBS

# The times builtin runs in the step's own shell, since a forked one would
# count none of the step's processes.
launch() {
    local name=$1
    rm -f "$OUT/$name.status" "$OUT/$name.times"
    (
        export THREADS=${threads[$name]}
        start=$SECONDS
        eval "${step_command[$name]}" > "$OUT/$name.log" 2>&1
        status=$?
        times > "$OUT/$name.times"
        echo "$status $((SECONDS - start))" > "$OUT/$name.status"
    ) &
    name_of[$!]=$name
    free=$((free - threads[$name]))
    echo "=== $name started at $((SECONDS - begin)) s on ${threads[$name]} thread(s)"
}

passed=0
failed=0
failures=()

finish() {
    local name=$1 status seconds cpu
    free=$((free + threads[$name]))
    read -r status seconds < "$OUT/$name.status" 2>/dev/null || { status=1; seconds=0; }
    cpu=$(cpu_seconds "$OUT/$name.times" 2>/dev/null)
    result[$name]=$status
    echo "=== $name"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "    passed ($seconds s, $cpu s of CPU)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED ($seconds s, $cpu s of CPU), last lines of $OUT/$name.log:"
        tail -n 25 "$OUT/$name.log" | sed 's/^/    | /'
    fi
}

# Steps start in the order added, each as soon as its threads are free and
# the step that it follows has ended. A step whose predecessor failed still
# runs, and fails on the missing input.
run_steps() {
    local pending=("${order[@]}") waiting name pid running=0
    while :; do
        waiting=()
        for name in ${pending[@]+"${pending[@]}"}; do
            if [ -n "${after[$name]}" ] && [ -z "${result[${after[$name]}]:-}" ]; then
                waiting+=("$name")
            elif [ "${threads[$name]}" -le "$free" ]; then
                launch "$name"
                running=$((running + 1))
            else
                waiting+=("$name")
            fi
        done
        pending=(${waiting[@]+"${waiting[@]}"})
        [ "$running" -gt 0 ] || break
        wait -n -p pid
        running=$((running - 1))
        finish "${name_of[$pid]}"
    done
}

# A signoff run passes on PASS, OPEN or PARTIAL, and fails otherwise
signoff_step() {
    local log status verdict
    log=$(mktemp)
    signoff run "$@" | tee "$log"
    status=${PIPESTATUS[0]}
    verdict=$(tail -n 1 "$log")
    rm -f "$log"
    [ "$status" -eq 0 ] || return 1
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
        *) return 1 ;;
    esac
}

# -----------------------------------------------------------------------------
# Flow steps
# -----------------------------------------------------------------------------

SLICE=build/spgemm_slice
TOP=build/spgemm

# The slice through global placement, its constraint, macro and supply
# checks, and the floorplan check with its own test
slice_flow() {
    make NUM_CORES="$THREADS" \
        "$SLICE/reports/ci_func.ok" "$SLICE/reports/ci_shift.ok" "$SLICE/reports/ci_flow.ok" \
        check-floorplan check-floorplan-test
}

# The early runs are started here rather than by make ci-slice and make
# top-early, so that they keep to the step's threads.
slice_early() {
    signoff_step signoff/spgemm_slice.toml --early "$SLICE/3_1_global.odb" -j "$THREADS"
}

top_early() {
    make NUM_CORES="$THREADS" top-synth &&
        signoff_step signoff/spgemm.toml --early "$TOP/1_synth.v" -j "$THREADS"
}

# -----------------------------------------------------------------------------
# Steps, longest first
# -----------------------------------------------------------------------------

add top_mutants "$MUTANT_JOBS" "" signoff_step signoff/spgemm.toml --only mutants --out "$OUT/signoff_top_mutants" -j "$MUTANT_JOBS"

add slice_flow  "$FLOW_JOBS" ""         slice_flow
add slice_early "$FLOW_JOBS" slice_flow slice_early
add stage_kill  "$FLOW_JOBS" slice_flow bash tests/checks/test_stage_kill.sh
add top_early   "$FLOW_JOBS" ""         top_early

# Coverage of both benches and function sign-off
add top_coverage   1 "" signoff_step signoff/spgemm.toml --only coverage --out "$OUT/signoff_top_coverage" -j 1
add top_function   1 "" signoff_step signoff/spgemm.toml --only lock,design,bench --out "$OUT/signoff_top_function" -j 1
add slice_coverage 1 "" signoff_step signoff/spgemm_slice.toml --only coverage --out "$OUT/signoff_slice_coverage" -j 1
add slice_function 1 "" signoff_step signoff/spgemm_slice.toml --only lock,design,bench --out "$OUT/signoff_slice_function" -j 1

# Project checks on made-up and altered inputs
add project_checks 1 "" bash tests/checks/run_tests.sh

# Unit tests
for unit in tests/unit/*/; do
    name=unit_$(basename "$unit")
    if [ -f "$unit/Makefile" ]; then
        add "$name" 1 "" make -C "$unit" test
    else
        add "$name" 1 "" bash "$unit/run.sh"
    fi
done

# Model, cases and scan shift models
add scan_shift_models 1 "" python3 -m pytest -q tests/scan_shift/test_models.py
add model             1 "" python3 -m pytest -q tests/test_model.py
add cases             1 "" python3 tests/gen_cases.py --check
add design_lists      1 "" python3 scripts/update_designs.py --check

run_steps

echo
echo "tests: $passed passed, $failed failed in $((SECONDS - begin)) s at JOBS=$JOBS"
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#order[@]}" ]
