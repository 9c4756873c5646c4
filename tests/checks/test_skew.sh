#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# test_skew.sh
# Skew check on sign-off outputs, with slice 3 slowed to half speed
# -----------------------------------------------------------------------------
# Usage: tests/checks/test_skew.sh [--signoff DIR | options of flat_run.sh]
# Needs both levels' netlists and parasitics, so it fails where none are built.
source "$(dirname "$0")/common.sh"
[ $# -gt 0 ] || set -- --signoff "$project/build/signoff"

# Every cell of slice 3, its clock tree among them, takes twice its delay.
cat > "$work/slow_slice.sdc" <<'SDC'
source constraints/spgemm_func.sdc
set_timing_derate -cell_delay -early 2.0 [get_cells u_slice3/*]
set_timing_derate -cell_delay -late  2.0 [get_cells u_slice3/*]
SDC

skew() {
    "$project/scripts/checks/skew.sh" --corners SS "$@"
}
skew "$@" --sdc "func=$work/slow_slice.sdc" > "$work/slow.log" 2>&1 &
slow=$!
skew "$@" > "$work/design.log" 2>&1 &
design=$!
wait $slow
slow_status=$?
wait $design
design_status=$?

replay() {
    cat "$1"
    return "$2"
}
spread() {
    awk '$2 == "spread" && $3 == "clk" && $4 == "SS" { print $5 }' "$1"
}
expect "slow slice 3 fails" 1 '^FAIL  spread clk SS' replay "$work/slow.log" $slow_status

slow_spread=$(spread "$work/slow.log")
design_spread=$(spread "$work/design.log")
expect "slow slice 3 widens the spread" 0 'wider' \
    awk -v slow="$slow_spread" -v design="$design_spread" \
    'BEGIN { print design " ps to " slow " ps"; if (slow == "" || design == "" || slow - design < 50) exit 1; print "wider" }'
echo "info  spread clk SS: $design_spread ps in the design, $slow_spread ps with slice 3 slowed"
echo "info  design at SS: exit $design_status"
grep -E '^(pass|FAIL) ' "$work/design.log" | sed 's/^/      /'

finish
