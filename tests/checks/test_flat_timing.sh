#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_flat_timing.sh
# Flat timing on sign-off outputs, with the func clock cut to 300 ps
# -----------------------------------------------------------------------------
# Usage: tests/checks/test_flat_timing.sh [--signoff DIR | options of flat_run.sh]
# Needs both levels' netlists and parasitics, so it fails where none are built.
source "$(dirname "$0")/common.sh"
[ $# -gt 0 ] || set -- --signoff "$project/build/signoff"

sed 's/-name clk  -period 1000 /-name clk  -period 300 /' "$project/constraints/spgemm_func.sdc" > "$work/tight_func.sdc"
if cmp -s "$work/tight_func.sdc" "$project/constraints/spgemm_func.sdc"; then
    echo "FAIL  the clk period was not found in spgemm_func.sdc"
    exit 2
fi

# One session each at SS in func, both at once
flat() {
    "$project/scripts/checks/flat_timing.sh" --modes func --corners SS "$@"
}
flat "$@" --sdc "func=$work/tight_func.sdc" > "$work/tight.log" 2>&1 &
tight=$!
flat "$@" > "$work/design.log" 2>&1 &
design=$!
wait $tight
tight_status=$?
wait $design
design_status=$?

replay() {
    cat "$1"
    return "$2"
}
figure() {
    awk -v name="$2" '$2 == name && $3 == "func" && $4 == "SS" { print $5 }' "$1"
}
expect "300 ps clock fails" 1 '^FAIL  setup_wns func SS' replay "$work/tight.log" $tight_status

# The cut of 700 ps must show in the worst slack, whatever the design's own.
tight_wns=$(figure "$work/tight.log" setup_wns)
design_wns=$(figure "$work/design.log" setup_wns)
expect "300 ps clock costs at least 500 ps of slack" 0 'worse' \
    awk -v tight="$tight_wns" -v design="$design_wns" \
    'BEGIN { print design " ps to " tight " ps"; if (tight == "" || design == "" || design - tight < 500) exit 1; print "worse" }'
echo "info  setup_wns func SS: $design_wns ps in the design, $tight_wns ps with the 300 ps clock"
echo "info  design at SS in func: exit $design_status"
grep -E '^(pass|FAIL) ' "$work/design.log" | sed 's/^/      /'

finish
